source $::env(ECO_SETTINGS)
set reports $build/reports
file mkdir $reports $build/logs

read_db $build/5_2_route.odb
set_eco_layers
set block [ord::get_db_block]

proc read_eco_constraints {} {
  global eco_sdc eco_free_ports
  set ::clock_tree_built 1
  read_sdc $eco_sdc
  foreach port $eco_free_ports {
    unset_case_analysis [get_ports $port]
  }
  set_propagated_clock [all_clocks]
}

# OpenRCX rewrites the wires that it extracts and drops the router's patches on the way, and the
# detailed router then fails on those nets, so each database is extracted in a session of its own.
proc extract {database spef} {
  global build
  set log $build/logs/eco_extract_[file rootname [file tail $spef]].log
  file delete $spef
  set commands [list "read_db $database" \
    "extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules" \
    "write_spef $spef"]
  exec openroad -no_init -exit << [join $commands \n] > $log 2>@1
  if {![file exists $spef]} {
    error "eco: no parasitics from $database, see $log"
  }
}

# The port budgets count from the mean clock arrival, so the constraints are read once the
# parasitics are in. The parasitics are then read again, because a set_load after them is timed
# wrongly until they are.
proc read_parasitics {spef} {
  global eco_slow eco_fast
  foreach scene [list $eco_slow $eco_fast] {
    read_spef -corner $scene $spef
  }
  read_eco_constraints
  foreach scene [list $eco_slow $eco_fast] {
    read_spef -corner $scene $spef
  }
}

# The violation counts are taken after the electrical report, since counting fanout before any
# check report has run crashes the timer.
proc eco_figures {label} {
  global eco_slow eco_fast reports
  report_checks -path_delay max -scenes $eco_slow -group_path_count 10 -digits 1 > $reports/eco_${label}_setup.rpt
  report_checks -path_delay min -scenes $eco_fast -group_path_count 10 -digits 1 > $reports/eco_${label}_hold.rpt
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/eco_${label}_electrical.rpt
  return [dict create \
    setup_wns [worst_slack -max -scene $eco_slow] \
    setup_tns [total_negative_slack -max -scene $eco_slow] \
    hold_wns [worst_slack -min -scene $eco_fast] \
    hold_tns [total_negative_slack -min -scene $eco_fast] \
    fast_setup_wns [worst_slack -max -scene $eco_fast] \
    slow_hold_wns [worst_slack -min -scene $eco_slow] \
    slew [sta::max_slew_violation_count] \
    capacitance [sta::max_capacitance_violation_count] \
    fanout [sta::max_fanout_violation_count]]
}

# the kit's max_transition, ps
set eco_slew_limit 320

proc buffer_slow_loads {threshold} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set slow {}
  foreach pin [get_pins -filter "direction == input" */*] {
    if {[get_property $pin slew_max] <= $threshold} {
      continue
    }
    set net [get_nets -of_objects $pin]
    if {[[sta::sta_to_db_net $net] getSigType] eq "CLOCK"} {
      continue
    }
    dict lappend slow [get_full_name $net] [get_full_name $pin]
  }

  # one buffer for the slow loads of each net, midway from the driver to their centre
  set count 0
  dict for {net names} $slow {
    set pins [get_pins $names]
    set drivers [get_pins -quiet -of_objects [get_nets $net] -filter "direction == output"]
    if {[llength $drivers] != 1} {
      puts "eco: slow loads of $net are left to the repair, since it has [llength $drivers] driver pins"
      continue
    }
    set load_x 0.0
    set load_y 0.0
    foreach pin $pins {
      lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
      set load_x [expr {$load_x + $x / double([llength $pins])}]
      set load_y [expr {$load_y + $y / double([llength $pins])}]
    }
    lassign [[sta::sta_to_db_pin [lindex $drivers 0]] getAvgXY] found driver_x driver_y
    set x [expr {($load_x + $driver_x) / 2.0 / $dbu}]
    set y [expr {($load_y + $driver_y) / 2.0 / $dbu}]
    set worst [tcl::mathfunc::max {*}[lmap pin $pins {get_property $pin slew_max}]]
    puts [format "eco: %d slow loads of %s, worst %.1f ps, buffered at (%.1f, %.1f) um" \
      [llength $pins] $net $worst $x $y]
    insert_buffer -load_pins $pins -buffer_cell BUFx4_ASAP7_75t_L -location [list $x $y] \
      -buffer_name eco_slew_${count} -net_name eco_slew_${count}
    incr count
  }
  return $count
}

proc cell_snapshot {} {
  set cells {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  }
  return $cells
}

# every net's pins by name, with the master and location of each pin's cell
proc net_snapshot {} {
  set nets {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set pins {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend pins [list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] [$inst getLocation]]
    }
    foreach bterm [$net getBTerms] {
      lappend pins [$bterm getName]
    }
    dict set nets [$net getName] [lsort $pins]
  }
  return $nets
}

# Cells that kept their master and place are locked, except within radius (um) of a cell that
# is new or resized.
proc lock_unchanged {cells_before radius} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set reach [expr {int($radius * $dbu)}]
  set bin [expr {max($reach, $dbu)}]
  set changed {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $cells_before $name] || [lindex [dict get $cells_before $name] 0] ne [[$inst getMaster] getName]} {
      lassign [$inst getLocation] x y
      dict lappend changed [expr {$x / $bin}],[expr {$y / $bin}] [list $x $y]
    }
  }
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $cells_before $name]
        || [dict get $cells_before $name] ne [list [[$inst getMaster] getName] [$inst getLocation]]} {
      continue
    }
    lassign [$inst getLocation] x y
    set near 0
    foreach dx {-1 0 1} {
      foreach dy {-1 0 1} {
        set key [expr {$x / $bin + $dx}],[expr {$y / $bin + $dy}]
        if {![dict exists $changed $key]} {
          continue
        }
        foreach location [dict get $changed $key] {
          if {abs([lindex $location 0] - $x) <= $reach && abs([lindex $location 1] - $y) <= $reach} {
            set near 1
          }
        }
      }
    }
    if {!$near} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  return $locked
}

# timing on the routed wires
extract $build/5_2_route.odb $build/5_2_route.spef
read_parasitics $build/5_2_route.spef
set before [eco_figures before]

set needed [expr {[dict get $before slew] + [dict get $before capacitance] + [dict get $before fanout] > 0}]
foreach key {setup_wns fast_setup_wns} {
  if {[dict get $before $key] < 0} {
    set needed 1
  }
}
foreach key {hold_wns slow_hold_wns} {
  if {[dict get $before $key] < $eco_hold_trigger} {
    set needed 1
  }
}
if {!$needed} {
  set report [open $reports/eco.rpt w]
  puts $report "eco: no violation on the extracted routed database (hold trigger $eco_hold_trigger ps), so the database is written unchanged"
  puts $report [format "setup wns %.1f ps at %s and %.1f ps at %s" \
    [dict get $before setup_wns] $eco_slow [dict get $before fast_setup_wns] $eco_fast]
  puts $report [format "hold worst %.1f ps at %s and %.1f ps at %s" \
    [dict get $before hold_wns] $eco_fast [dict get $before slow_hold_wns] $eco_slow]
  close $report
  # the copy keeps the routed database's date, older than the stage's stamp, so make would
  # run the stage again on every call
  file copy -force $build/5_2_route.odb $build/5_3_eco.odb
  exec touch $build/5_3_eco.odb
  puts [exec cat $reports/eco.rpt]
  exit
}

# repair
# The global route of the routed design is that of the top's own flow, and it is opened for an
# incremental route ahead of the repair, so that the nets that the repair and the legalization
# change are routed again and every other net keeps its guides. A full global route of the
# repaired design moved the guides of unchanged nets too, and the route that followed undid a
# detour that one source input's hold had stood on (-4.1 ps at FF after a repair to 12 ps, run
# S6). The nets that the repair changes are estimated from placement, because the resizer could
# not build a tree from the global route of one three-pin net and stopped (RSZ-0074, run S3).
# Every other net keeps its extracted parasitics, which are read again over the estimate.
set cells_before [cell_snapshot]
set nets_before [net_snapshot]
pin_access
global_route -congestion_report_file $reports/eco_congestion.rpt
global_route -start_incremental
estimate_parasitics -placement
foreach scene [list $eco_slow $eco_fast] {
  read_spef -corner $scene $build/5_2_route.spef
}

repair_design -slew_margin $eco_slew_margin -cap_margin $eco_cap_margin

# The resizer judges a net by its Steiner tree, so a load that the routed wire leaves near the
# limit can stay there (place11954/A, 130 um from its driver, kept 348 ps at SS through the
# repair, run S7). The route that follows can also move a load by far more than the repair's
# margin (place11874/A, 268.7 ps before the stage and 354.7 ps after, run S8). The slow loads of
# each net, over the limit less a wider margin, get one buffer, midway from the driver to their
# centre.
if {![info exists eco_slow_load_margin]} {
  set eco_slow_load_margin $eco_slew_margin
}
set slow_loads [buffer_slow_loads [expr {$eco_slew_limit * (1 - $eco_slow_load_margin / 100.0)}]]
repair_timing -setup -setup_margin $eco_setup_margin -repair_tns 100
foreach pattern $eco_hold_cells {
  unset_dont_use [get_lib_cells $pattern]
}
repair_timing -hold -setup_margin $eco_setup_margin -hold_margin $eco_hold_margin
puts [format "eco: after the repair, setup %.1f ps at %s and hold %.1f ps at %s with estimated changed nets" \
  [worst_slack -max -scene $eco_slow] $eco_slow [worst_slack -min -scene $eco_fast] $eco_fast]

# legalization
# Only new and resized cells may move, so that the other cells keep their wires. Where a new cell
# finds no room, the unchanged cells around the changed ones are released step by step.
foreach radius {0 5 20} {
  set locked [lock_unchanged $cells_before $radius]
  set failed [catch {detailed_placement} message]
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  if {!$failed} {
    break
  }
  puts "eco: legalization with the cells beyond $radius um locked failed"
}
if {$failed} {
  error $message
}
check_placement

# cells added, removed, resized and moved
set cells_after [cell_snapshot]
set added 0
set resized 0
set moved 0
dict for {name cell} $cells_after {
  if {![dict exists $cells_before $name]} {
    incr added
    continue
  }
  lassign [dict get $cells_before $name] master location
  if {[lindex $cell 0] ne $master} {
    incr resized
  } elseif {[lindex $cell 1] ne $location} {
    incr moved
  }
}
set removed [expr {[dict size $cells_before] + $added - [dict size $cells_after]}]

# routing
# Only the nets that the repair and the legalization changed lose their wires. With every wire
# removed, the detailed route of the unchanged nets moved too: one far load went from 268.7 to
# 354.7 ps of slew at SS with the same 36 fF on its net (run S8), and the trunk's insertion moved
# by several ps a run. An incremental route opened only after the repair left the repair's new
# nets without guides, and the detailed router then left them unrouted (run S4).
set nets_after [net_snapshot]
set changed {}
dict for {name pins} $nets_after {
  if {![dict exists $nets_before $name] || [dict get $nets_before $name] ne $pins} {
    lappend changed $name
  }
}
set changed_nets [llength $changed]
foreach name $changed {
  set net [$block findNet $name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental -congestion_report_file $reports/eco_congestion_incremental.rpt
detailed_route -output_drc $reports/eco_drc.rpt -verbose 1

# antennas on the new wires
set antenna_rounds 0
while {[check_antennas] > 0 && $antenna_rounds < 3} {
  repair_antennas
  detailed_route -output_drc $reports/eco_drc.rpt -verbose 1
  incr antenna_rounds
}
set antennas [check_antennas -report_file $reports/eco_antennas.rpt]
global_connect
# a net with two or more pins and no wire is named before the stage stops
proc unrouted_nets {} {
  set names {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial] || [$net getWire] ne "NULL"} {
      continue
    }
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      lappend names [$net getName]
    }
  }
  return $names
}
set unrouted [unrouted_nets]
if {[llength $unrouted] > 0 || ![design_is_routed]} {
  error "eco: [llength $unrouted] nets are left unrouted: [lrange $unrouted 0 19]"
}
write_db $build/5_3_eco.odb.new

# timing after the repair, on the new wires
extract $build/5_3_eco.odb.new $build/5_3_eco.spef
read_parasitics $build/5_3_eco.spef
set after [eco_figures after]

set drc 0
set drc_file [open $reports/eco_drc.rpt]
foreach line [split [read $drc_file] \n] {
  if {[string match "violation type:*" [string trim $line]]} {
    incr drc
  }
}
close $drc_file

set report [open $reports/eco.rpt w]
puts $report [format "%-34s %10s %10s" "" before after]
foreach {key label} [list \
  setup_wns "setup wns at $eco_slow (ps)" \
  setup_tns "setup tns at $eco_slow (ps)" \
  hold_wns "hold worst at $eco_fast (ps)" \
  hold_tns "hold tns at $eco_fast (ps)" \
  fast_setup_wns "setup wns at $eco_fast (ps)" \
  slow_hold_wns "hold worst at $eco_slow (ps)"] {
  puts $report [format "%-34s %10.1f %10.1f" $label [dict get $before $key] [dict get $after $key]]
}
foreach {key label} {slew "max slew violations" capacitance "max capacitance violations" fanout "max fanout violations"} {
  puts $report [format "%-34s %10d %10d" $label [dict get $before $key] [dict get $after $key]]
}
puts $report ""
puts $report [format "margins: setup %s ps, hold %s ps (repair below %s ps), slew %s%%, capacitance %s%%" \
  $eco_setup_margin $eco_hold_margin $eco_hold_trigger $eco_slew_margin $eco_cap_margin]
puts $report [format "cells added %d, removed %d, resized %d, moved %d" $added $removed $resized $moved]
puts $report [format "nets changed %d, antenna repair rounds %d" $changed_nets $antenna_rounds]
puts $report [format "nets with loads over the slew limit less %s%%, buffered after the repair %d" $eco_slow_load_margin $slow_loads]
puts $report [format "route drc violations %d, antenna violations %d" $drc $antennas]
close $report
puts [exec cat $reports/eco.rpt]

file rename -force $build/5_3_eco.odb.new $build/5_3_eco.odb
