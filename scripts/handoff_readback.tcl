set root [file dirname [file dirname [file normalize [info script]]]]
source $root/flow/common/kit.tcl
source $root/scripts/spare_cells.tcl
set_thread_count 2

set level $::env(HANDOFF_LEVEL)
set step $::env(HANDOFF_STEP)
set detail [expr {[info exists ::env(HANDOFF_DETAIL)] ? $::env(HANDOFF_DETAIL) : "-"}]
set item [string trim "$step $level [expr {$detail eq "-" ? "" : $detail}]"]
set roles {ss slow tt typical ff fast}
# the level's final database, which the spare list is held against
set database [expr {[info exists ::env(HANDOFF_DB)] ? [file normalize $::env(HANDOFF_DB)] : ""}]

set failures 0
proc verdict {passed text {name ""}} {
  global failures item
  if {$name eq ""} {
    set name $item
  }
  puts "[expr {$passed ? "PASS" : "FAIL"}] $name: $text"
  if {!$passed} {
    incr failures
  }
}

proc stop {text} {
  verdict 0 $text
  exit 1
}

# Runs a command and returns every warning and error line that it gives; a Tcl error counts
# as one. The ASAP7 suppressions of the kit stay as the flow has them.
proc problems_of {command} {
  if {[catch {tee -quiet -variable log $command} message]} {
    append log "\n\[ERROR\] $message"
  }
  return [regexp -all -inline -line {^(?:\[(?:WARNING|ERROR)[^\]]*\]|Warning:|Error:).*$} $log]
}

proc brief {lines} {
  set shown [lrange $lines 0 2]
  if {[llength $lines] > 3} {
    lappend shown "and [expr {[llength $lines] - 3}] more"
  }
  return [join $shown "; "]
}

if {$level ni {mdf_tile mdf_top}} {
  stop "level '$level' is neither mdf_tile nor mdf_top"
}
if {[catch {cd $::env(HANDOFF_DIR)} message]} {
  stop $message
}

proc require {files} {
  foreach file $files {
    if {![file isfile $file]} {
      stop "missing $file"
    }
  }
}

# cells with supply pins alone need no timing model
proc physical_only {master} {
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
      return 0
    }
  }
  return 1
}

# the kit and, at the top, the tile's views at one corner, then a netlist linked to them; the
# warnings left are those of a master with signal pins but no liberty cell, and any other
proc link_netlist {netlist corner} {
  global level roles
  set tile_views {}
  if {$level eq "mdf_top"} {
    set tile_views [list mdf_tile/mdf_tile.lef mdf_tile/mdf_tile_[dict get $roles $corner].lib]
  }
  require [concat $netlist $tile_views]
  set problems [problems_of [list read_kit_lefs]]
  lappend problems {*}[problems_of [list read_kit_liberty $corner]]
  if {$level eq "mdf_top"} {
    lappend problems {*}[problems_of [list read_lef [lindex $tile_views 0]]]
    lappend problems {*}[problems_of [list read_liberty [lindex $tile_views 1]]]
  }
  lappend problems {*}[problems_of [list read_verilog $netlist]]
  set linked [problems_of [list link_design $level]]
  set physical 0
  foreach line $linked {
    if {[regexp {^\[WARNING ORD-2011\] LEF master (\S+) has no liberty cell} $line -> name]} {
      set master [[ord::get_db] findMaster $name]
      if {$master ne "NULL" && [physical_only $master]} {
        incr physical
        continue
      }
    }
    lappend problems $line
  }
  if {[catch {ord::get_db_block} block] || $block eq "NULL"} {
    lappend problems "no design linked"
    set block ""
  }
  return [list $problems $block $physical]
}

switch $step {
  views {
    # the abstract and the three timing views describe one block with one pin list
    set lef $level/$level.lef
    set libraries {}
    foreach role {slow typical fast} {
      lappend libraries $level/${level}_$role.lib
    }
    require [concat $lef $libraries]

    set problems [problems_of [list read_lef $::env(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef]]
    lappend problems {*}[problems_of [list read_lef $lef]]
    set master [[ord::get_db] findMaster $level]
    set pins {}
    if {$master eq "NULL"} {
      lappend problems "no macro $level"
    } else {
      if {[$master getType] ne "BLOCK"} {
        lappend problems "class [$master getType], not BLOCK"
      }
      foreach mterm [$master getMTerms] {
        dict set pins [$mterm getName] [list [$mterm getSigType] [string tolower [$mterm getIoType]]]
      }
      foreach {net kind} {VDD POWER VSS GROUND} {
        if {![dict exists $pins $net] || [lindex [dict get $pins $net] 0] ne $kind} {
          lappend problems "no $kind pin $net"
        }
      }
    }
    set masters 0
    foreach library [[ord::get_db] getLibs] {
      incr masters [llength [$library getMasters]]
    }
    if {$masters != 1} {
      lappend problems "$masters macros in the technology and $lef, not 1"
    }
    set size [expr {$master eq "NULL" ? "none" : [format "%.3f x %.3f um" \
      [ord::dbu_to_microns [$master getWidth]] [ord::dbu_to_microns [$master getHeight]]]}]
    verdict [expr {[llength $problems] == 0}] [expr {[llength $problems] ? "[file tail $lef]: [brief $problems]" : \
      "[file tail $lef]: macro $level, $size, [dict size $pins] pins"}]

    foreach library_file $libraries {
      set problems [problems_of [list read_liberty $library_file]]
      set name [file rootname [file tail $library_file]]
      set cells [get_lib_cells -quiet $name/*]
      set signal_count 0
      set supplies {}
      if {[llength $cells] != 1 || [get_name [lindex $cells 0]] ne $level} {
        lappend problems "library $name holds [lmap cell $cells {get_name $cell}], not $level alone"
      } else {
        # signal pins must agree in name and direction; a supply pin of the LEF may be a pg_pin
        # of the Liberty or be left out, but never a signal pin
        set signals {}
        foreach port [get_lib_pins -of_objects [lindex $cells 0]] {
          if {[$port is_bus] || [$port is_bundle]} {
            continue
          }
          if {[$port is_pwr_gnd]} {
            lappend supplies [get_name $port]
          } else {
            dict set signals [get_name $port] [get_property $port direction]
          }
        }
        # the reader does not list pg_pins as ports, so they are also taken from the text
        set text_file [open $library_file]
        foreach {match pg_pin} [regexp -all -inline {pg_pin\s*\(\s*"?(\w+)"?\s*\)} [read $text_file]] {
          if {$pg_pin ni $supplies} {
            lappend supplies $pg_pin
          }
        }
        close $text_file
        foreach pin [lsort [dict keys $pins]] {
          lassign [dict get $pins $pin] kind direction
          if {$kind in {POWER GROUND}} {
            if {[dict exists $signals $pin]} {
              lappend problems "$pin is a signal [dict get $signals $pin] here and a $kind pin in the LEF"
            }
          } elseif {![dict exists $signals $pin]} {
            lappend problems "no pin $pin"
          } elseif {[dict get $signals $pin] ne $direction} {
            lappend problems "$pin is [dict get $signals $pin], $direction in the LEF"
          } else {
            incr signal_count
          }
        }
        foreach pin [lsort [concat [dict keys $signals] $supplies]] {
          if {![dict exists $pins $pin]} {
            lappend problems "pin $pin is not in the LEF"
          }
        }
      }
      set supply_note [expr {[llength $supplies] ? "pg_pins [join [lsort $supplies] {, }]" : "no pg_pin"}]
      verdict [expr {[llength $problems] == 0}] [expr {[llength $problems] ? \
        "[file tail $library_file]: [brief $problems]" : \
        "[file tail $library_file]: cell $level, the LEF's $signal_count signal pins and directions, $supply_note"}]
    }
  }

  netlist {
    # the netlist at one corner, and that corner's parasitics on it
    set corner $detail
    if {![dict exists $roles $corner]} {
      stop "corner '$corner' is none of [dict keys $roles]"
    }
    set spef $level/${level}_$corner.spef
    require [list $spef]
    lassign [link_netlist $level/$level.v $corner] problems block physical
    if {[llength $problems]} {
      stop "[file tail $level/$level.v]: [brief $problems]"
    }
    verdict 1 "[file tail $level/$level.v] linked, [llength [$block getInsts]] instances,\
      $physical physical-only masters without timing"

    # every net of the netlist that has a driver and a load must be annotated; a driver pin
    # with no net at all (a dummy load of the clock tree, an unused input port) has nothing to annotate
    set problems [problems_of [list read_spef $spef]]
    tee -quiet -variable annotation {report_parasitic_annotation -report_unannotated}
    set no_net 0
    set unannotated {}
    foreach line [split $annotation \n] {
      if {[regexp {^Found (\d+) partially unannotated drivers} $line -> count] && $count > 0} {
        lappend problems "$count partially annotated drivers"
      }
      if {![regexp {^\s+(\S.*)$} $line -> name]} {
        continue
      }
      set pin [sta::find_pin $name]
      set net [expr {$pin eq "NULL" || $pin eq "" ? "unknown" : [$pin net]}]
      if {$net eq "NULL"} {
        incr no_net
      } else {
        lappend unannotated $name
      }
    }
    if {[llength $unannotated]} {
      lappend problems "[llength $unannotated] drivers of nets without parasitics: [brief $unannotated]"
    }
    if {![regexp {Found \d+ unannotated drivers} $annotation]} {
      lappend problems "no annotation report"
    }
    verdict [expr {[llength $problems] == 0}] [expr {[llength $problems] ? "[file tail $spef]: [brief $problems]" : \
      "[file tail $spef]: every net annotated, $no_net driver pins without a net"}] "spef $level $corner"
  }

  supply {
    # the netlist with supply pins: every supply pin of every instance on the rail of its kind
    lassign [link_netlist $level/$level.pg.v ss] problems block physical
    if {[llength $problems]} {
      stop "[file tail $level/$level.pg.v]: [brief $problems]"
    }
    set off {}
    set instances [$block getInsts]
    foreach inst $instances {
      foreach iterm [$inst getITerms] {
        set kind [[$iterm getMTerm] getSigType]
        if {$kind ni {POWER GROUND}} {
          continue
        }
        set net [$iterm getNet]
        set rail [dict get {POWER VDD GROUND VSS} $kind]
        if {$net eq "NULL" || [$net getName] ne $rail} {
          lappend off "[$inst getName]/[[$iterm getMTerm] getName]"
        }
      }
    }
    set problems {}
    if {[llength $off]} {
      lappend problems "[llength $off] supply pins off VDD and VSS: [brief $off]"
    }

    # the module's own supply ports, which the LEF and GDS pins of the level stand for
    foreach {rail kind} {VDD POWER VSS GROUND} {
      set bterm [$block findBTerm $rail]
      if {$bterm eq "NULL"} {
        lappend problems "no $rail port (the rail is an internal wire)"
      } elseif {[$bterm getNet] eq "NULL" || [[$bterm getNet] getName] ne $rail} {
        lappend problems "port $rail is not on net $rail"
      }
    }
    set tiles [llength [lsearch -all [lmap inst $instances {[$inst getMaster] isBlock}] 1]]
    verdict [expr {[llength $problems] == 0}] [expr {[llength $problems] ? "[file tail $level/$level.pg.v]: [brief $problems]" : \
      "[file tail $level/$level.pg.v] linked, [llength $instances] instances ($tiles tiles), ports VDD and VSS,\
      every supply pin on its rail"}]
  }

  sdc {
    # each mode's constraints on the netlist; any object that matches nothing gives a warning
    set mode $detail
    set sdc $level/$level.$mode.sdc
    require [list $sdc]
    lassign [link_netlist $level/$level.v ss] problems block physical
    if {[llength $problems]} {
      stop "[file tail $level/$level.v]: [brief $problems]"
    }

    # read as the flow reads it after the clock tree, so that budgets take the propagated arrival
    set ::clock_tree_built 1
    set problems {}
    set file [open $sdc]
    foreach line [split [read $file] \n] {
      if {[regexp {^\s*source\s+(\S+)} $line -> sourced]} {
        lappend problems "sources $sourced, which the hand-off does not hold"
      }
    }
    close $file
    lappend problems {*}[problems_of [list read_sdc $sdc]]
    set clocks [lmap clock [all_clocks] {get_name $clock}]
    if {![llength $clocks]} {
      lappend problems "no clock"
    }
    verdict [expr {[llength $problems] == 0}] [expr {[llength $problems] ? "[file tail $sdc]: [brief $problems]" : \
      "[file tail $sdc] read without a warning, clocks [join $clocks {, }]"}]
  }

  spares {
    # the spare list against the spare cells of the database: the same instances, cells, places
    # and tie nets
    set list_file $level/$level.spares.txt
    require [list $list_file]
    if {$database eq "" || ![file isfile $database]} {
      stop "no database to hold $list_file against ('$database')"
    }
    read_db $database
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    lassign [spare_cells $block] cells problems
    if {[dict size $cells] == 0} {
      lappend problems "[file tail $database] holds no spare cells"
    }

    set listed {}
    set file [open $list_file]
    set lines [split [string trimright [read $file] \n] \n]
    close $file
    set header [lindex $lines 0]
    if {![regexp "^# spare cells of $level in \\S+, run \\S+: instance cell x_um y_um orient tie_net\$" $header]} {
      lappend problems "header '$header' does not name $level, its database and its run"
    }
    set number 1
    foreach line [lrange $lines 1 end] {
      incr number
      set fields [regexp -all -inline {\S+} $line]
      if {[llength $fields] != 6 || ![string is double -strict [lindex $fields 2]]
          || ![string is double -strict [lindex $fields 3]]} {
        lappend problems "line $number: unparsed line '$line'"
        continue
      }
      lassign $fields name master x y orient tie_net
      if {[dict exists $listed $name]} {
        lappend problems "$name listed twice"
      }
      set x [expr {round($x * $dbu)}]
      set y [expr {round($y * $dbu)}]
      dict set listed $name [list $master $x $y $orient $tie_net]
    }
    foreach name [lsort -dictionary [dict keys $listed]] {
      if {![dict exists $cells $name]} {
        lappend problems "$name is listed but is no spare cell of the database"
      } elseif {[dict get $listed $name] ne [dict get $cells $name]} {
        lassign [dict get $listed $name] master x y orient tie_net
        set listed_text "$master at [ord::dbu_to_microns $x] [ord::dbu_to_microns $y] $orient on $tie_net"
        lassign [dict get $cells $name] master x y orient tie_net
        lappend problems "$name listed as $listed_text, the database has\
          $master at [ord::dbu_to_microns $x] [ord::dbu_to_microns $y] $orient on $tie_net"
      }
    }
    foreach name [lsort -dictionary [dict keys $cells]] {
      if {![dict exists $listed $name]} {
        lappend problems "$name of the database is missing from the list"
      }
    }

    set group_names {}
    dict for {name cell} $cells {
      regexp {^spare_(\d+_\d+)_} $name -> group
      dict set group_names $group 1
    }
    set groups [dict size $group_names]
    verdict [expr {[llength $problems] == 0}] [expr {[llength $problems] ? "[file tail $list_file]: [brief $problems]" : \
      "[file tail $list_file]: [dict size $cells] spare cells in $groups groups as in [file tail $database],\
      every input on its own tie cell's net and every output open"}]
  }

  default {
    stop "step '$step' is none of views, netlist, supply, sdc, spares"
  }
}

exit [expr {$failures ? 1 : 0}]
