source $::env(ECO_SETTINGS)
source eco/procs.tcl
set reports $build/reports
file mkdir $reports $build/logs

read_db $build/released.odb
set_eco_layers
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
source $::env(CHANGE_SETTINGS)

# The routed database keeps every wire. Its nets get guides from one global route, and the
# route is then opened for incremental change, so that only the nets that the change touches
# are routed again.
set cells_before [cell_snapshot]
set nets_before [net_snapshot]
set patch_cells {}
set removed_cells {}
if {$change_patch ne ""} {
  source $change_patch
  change_remove
}
pin_access
global_route -congestion_report_file $reports/change_congestion.rpt
global_route -start_incremental

proc new_cell {master name} {
  set block [ord::get_db_block]
  set cell [[ord::get_db] findMaster $master]
  if {$cell eq "NULL"} {
    error "change: no master $master"
  }
  set inst [odb::dbInst_create $block $cell $name]
  if {$inst eq "NULL"} {
    error "change: instance $name exists already"
  }
  return $inst
}

proc new_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  if {$net eq "NULL"} {
    error "change: net $name exists already"
  }
  return $net
}

proc connect {inst pin net} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "change: [[$inst getMaster] getName] has no pin $pin"
  }
  $iterm connect $net
}

# functional patch
if {$change_patch ne ""} {
  change_add
}

# New patch cells start at the centre of the pins that they reach on placed cells, found in
# three passes so that a chain of new cells moves towards its ends.
proc pin_centre {inst placed} {
  set x 0.0
  set y 0.0
  set count 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} {
      continue
    }
    foreach other [$net getITerms] {
      set cell [$other getInst]
      if {$cell eq $inst || ![dict exists $placed [$cell getName]]} {
        continue
      }
      lassign [$cell getLocation] cell_x cell_y
      set x [expr {$x + $cell_x}]
      set y [expr {$y + $cell_y}]
      incr count
    }
  }
  if {$count == 0} {
    return {}
  }
  return [list [expr {int($x / $count)}] [expr {int($y / $count)}]]
}

set placed {}
foreach inst [$block getInsts] {
  if {[$inst isPlaced]} {
    dict set placed [$inst getName] 1
  }
}
foreach pass {1 2 3} {
  foreach inst $patch_cells {
    set centre [pin_centre $inst $placed]
    if {$centre eq {}} {
      error "change: [$inst getName] reaches no placed cell"
    }
    $inst setLocation {*}$centre
    $inst setPlacementStatus PLACED
    dict set placed [$inst getName] 1
  }
}

# spare cells
# Groups of spare cells stand on a regular grid over the spare region. Each group has one
# cell of every kind, with every input on the group's own tie cell and every output open.
lassign $spare_region region_x0 region_y0 region_x1 region_y1
set region_width [expr {$region_x1 - $region_x0}]
set region_height [expr {$region_y1 - $region_y0}]
set group_area 0.0
foreach master [concat $spare_tie $spare_kinds] {
  set cell [[ord::get_db] findMaster $master]
  set group_area [expr {$group_area + [$cell getWidth] * [$cell getHeight] / double($dbu * $dbu)}]
}
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "CORE"} {
    set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  }
}
set groups [expr {int(ceil($spare_share / 100.0 * $cell_area / $group_area))}]
set rows [expr {max(1, int(round(sqrt($groups * $region_height / $region_width))))}]
set columns [expr {int(ceil($groups / double($rows)))}]
set pitch_x [expr {$region_width / $columns}]
set pitch_y [expr {$region_height / $rows}]
set reach [expr {hypot($pitch_x / 2.0, $pitch_y / 2.0)}]

set spare_cells {}
for {set row 0} {$row < $rows} {incr row} {
  for {set column 0} {$column < $columns} {incr column} {
    set x [expr {int(($region_x0 + ($column + 0.5) * $pitch_x) * $dbu)}]
    set y [expr {int(($region_y0 + ($row + 0.5) * $pitch_y) * $dbu)}]
    set tie [new_cell $spare_tie spare_${column}_${row}_tie]
    set tie_net [new_net spare_${column}_${row}_low]
    connect $tie $spare_tie_pin $tie_net
    $tie setLocation $x $y
    $tie setPlacementStatus PLACED
    lappend spare_cells $tie
    foreach master $spare_kinds {
      set kind [lindex [split $master _] 0]
      set inst [new_cell $master spare_${column}_${row}_$kind]
      foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getSigType] in {POWER GROUND}} {
          continue
        }
        if {[$mterm getIoType] eq "INPUT"} {
          $iterm connect $tie_net
        }
      }
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
      lappend spare_cells $inst
    }
  }
}

# legalization
# Every cell of the released layout is locked, so only the new cells find legal sites, in the
# free space nearest their start.
set new_cells [concat $patch_cells $spare_cells]
# a site of room on each side of a new cell keeps the pin access of its released neighbours
foreach inst $new_cells {
  dpl::set_padding_inst $inst 1 1
}
set locked {}
foreach inst [$block getInsts] {
  if {[dict exists $cells_before [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement
global_connect

# the released cells keep their masters and places
set moved {}
set cells_after [cell_snapshot]
dict for {name cell} $cells_before {
  if {[dict exists $cells_after $name] && [dict get $cells_after $name] ne $cell} {
    lappend moved $name
  }
}
if {[llength $moved] > 0} {
  error "change: [llength $moved] released cells moved: [lrange $moved 0 9]"
}

# routing of the changed nets
set nets_after [net_snapshot]
set changed {}
dict for {name pins} $nets_after {
  if {![dict exists $nets_before $name] || [dict get $nets_before $name] ne $pins} {
    lappend changed $name
  }
}
foreach name $changed {
  set net [$block findNet $name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental -congestion_report_file $reports/change_congestion_incremental.rpt

# The detailed router can stop on a released pin of an untouched net that has lost its access
# point (DRT-1231, on scan pins of flip-flops). The pin's net then loses its wires as well, and
# the route is run again.
set log_file $build/logs/change.log
set access_nets {}
for {set round 0} {1} {incr round} {
  if {![catch {detailed_route -output_drc $reports/change_drc.rpt -verbose 1} message]} {
    break
  }
  set pins {}
  if {[file exists $log_file]} {
    set log [open $log_file]
    foreach {line pin} [regexp -all -inline {Pin (\S+) does not have access point} [read $log]] {
      lappend pins $pin
    }
    close $log
  }
  set found 0
  foreach pin [lsort -unique $pins] {
    set slash [string last / $pin]
    set inst [$block findInst [string range $pin 0 [expr {$slash - 1}]]]
    if {$inst eq "NULL"} {
      continue
    }
    set net [[$inst findITerm [string range $pin [expr {$slash + 1}] end]] getNet]
    if {$net eq "NULL" || [$net getWire] eq "NULL"} {
      continue
    }
    puts "change: $pin has no access point, so the wires of [$net getName] are removed"
    lappend access_nets [$net getName]
    odb::dbWire_destroy [$net getWire]
    incr found
  }
  if {$found == 0 || $round >= 5} {
    error $message
  }
}

set antenna_rounds 0
while {[check_antennas] > 0 && $antenna_rounds < 3} {
  repair_antennas
  detailed_route -output_drc $reports/change_drc.rpt -verbose 1
  incr antenna_rounds
}
set antennas [check_antennas -report_file $reports/change_antennas.rpt]
global_connect
# the repair must leave the spare cells as they are
foreach inst $spare_cells {
  $inst setDoNotTouch 1
}
set unrouted [unrouted_nets]
if {[llength $unrouted] > 0 || ![design_is_routed]} {
  error "change: [llength $unrouted] nets are left unrouted: [lrange $unrouted 0 19]"
}

set drc 0
set drc_file [open $reports/change_drc.rpt]
foreach line [split [read $drc_file] \n] {
  if {[string match "violation type:*" [string trim $line]]} {
    incr drc
  }
}
close $drc_file

# The frozen repair, fill and view scripts read a routed database by its stage name. A route
# with violations is kept under another name for study, and the stage fails after its report.
set clean [expr {$drc == 0 && $antennas == 0}]
write_db [expr {$clean ? "$build/5_2_route.odb" : "$build/change_failed.odb"}]

# report
# the core less the hardened blocks in it
set core [$block getCoreArea]
set core_area [expr {([$core xMax] - [$core xMin]) * ([$core yMax] - [$core yMin]) / double($dbu * $dbu)}]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK"} {
    set box [$inst getBBox]
    set core_area [expr {$core_area - ([$box xMax] - [$box xMin]) * ([$box yMax] - [$box yMin]) / double($dbu * $dbu)}]
  }
}
set spare_area 0.0
foreach inst $spare_cells {
  set master [$inst getMaster]
  set spare_area [expr {$spare_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}
set final_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "CORE"} {
    set final_area [expr {$final_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  }
}
set report [open $reports/change.rpt w]
puts $report [format "patch cells added %d, removed %d" [llength $patch_cells] [llength $removed_cells]]
foreach name $removed_cells {
  puts $report "  removed $name"
}
puts $report [format "spare groups %d (%d columns, %d rows, pitch %.1f x %.1f um, every point within %.1f um)" \
  [expr {$rows * $columns}] $columns $rows $pitch_x $pitch_y $reach]
puts $report [format "spare cells %d, %.1f um2, %.2f%% of the released cell area %.1f um2" \
  [llength $spare_cells] $spare_area [expr {100.0 * $spare_area / $cell_area}] $cell_area]
puts $report [format "utilization of the core %.1f%% before, %.1f%% after" \
  [expr {100.0 * $cell_area / $core_area}] [expr {100.0 * $final_area / $core_area}]]
puts $report [format "released cells moved %d" [llength $moved]]
puts $report [format "nets routed again %d (%d of them for a lost access point), antenna repair rounds %d" \
  [expr {[llength $changed] + [llength $access_nets]}] [llength $access_nets] $antenna_rounds]
foreach name $access_nets {
  puts $report "  routed again for a lost access point: $name"
}
puts $report [format "route drc violations %d, antenna violations %d" $drc $antennas]
close $report
puts [exec cat $reports/change.rpt]
if {!$clean} {
  error "change: the route has $drc violations and $antennas antenna violations, see $reports/change_drc.rpt"
}

