# Hold rounds on the extracted wires of the ECO stage's route.
#
# The ECO stage repairs hold to its margin with the nets that it changes estimated from placement,
# and its route then moves more than those nets: in run S14, 1,346 routed nets of the top differed
# after the stage, against 626 that the repair and the legalization changed, and the stage's new
# wires beside the clock trunk's M6 spans added 10 fF to the trunk's centre net. One source input,
# src_data[56] into lane 1's S1, went from +15.5 ps before the stage to -2.1 ps after it at FF: its
# rerouted wire lost 13 ps and the clock trunk moved the capture 4 ps more than the launch.
#
# Each round here takes the endpoints whose hold is still under the trigger at either corner on
# extracted wires, lets the repair buffer only the nets into those endpoints (every other net is
# held with set_dont_touch), legalizes the new cells, routes the changed nets again and extracts.
# The rounds stop when no endpoint is under the trigger, or after eco_hold_rounds rounds. The
# database is written unchanged when the first measurement finds nothing under the trigger.
source $::env(ECO_SETTINGS)
set reports $build/reports
file mkdir $reports $build/logs
if {![info exists eco_hold_rounds]} {
  set eco_hold_rounds 3
}

# The ECO stage's procedures are read from its script without running its steps, so that both
# stages share one copy of them.
proc load_procedures {file} {
  set channel [open $file]
  set text [read $channel]
  close $channel
  set command ""
  set count 0
  foreach line [split $text \n] {
    append command $line \n
    if {![info complete $command]} {
      continue
    }
    if {[regexp {^\s*proc\s} $command]} {
      uplevel #0 $command
      incr count
    }
    set command ""
  }
  if {$count == 0 || [string trim $command] ne ""} {
    error "eco_hold: could not read the procedures of $file"
  }
}
load_procedures flow/common/eco.tcl

read_db $build/5_3_eco.odb
set_eco_layers
set block [ord::get_db_block]

# endpoints whose hold slack is under the threshold (ps) at either corner, as pin objects
proc hold_endpoints {threshold} {
  global eco_slow eco_fast
  set names {}
  set pins {}
  foreach scene [list $eco_fast $eco_slow] {
    foreach end [find_timing_paths -path_delay min -scenes $scene -group_path_count 100000 \
                   -endpoint_path_count 1 -slack_max $threshold] {
      set pin [$end pin]
      set name [get_full_name $pin]
      if {![dict exists $names $name]} {
        dict set names $name 1
        lappend pins $pin
      }
    }
  }
  return $pins
}

# the signal nets that drive the endpoints
proc endpoint_nets {pins} {
  set names {}
  foreach pin $pins {
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} {
      puts "eco_hold: [get_full_name $pin] has no net and is left out"
      continue
    }
    if {[[sta::sta_to_db_net $net] getSigType] eq "CLOCK"} {
      puts "eco_hold: [get_full_name $pin] is on clock net [get_full_name $net] and is left out"
      continue
    }
    dict set names [get_full_name $net] 1
  }
  return [dict keys $names]
}

proc count_drc {file} {
  set drc 0
  set channel [open $file]
  foreach line [split [read $channel] \n] {
    if {[string match "violation type:*" [string trim $line]]} {
      incr drc
    }
  }
  close $channel
  return $drc
}

# timing on the ECO stage's routed wires
set spef $build/5_4_hold.spef
extract $build/5_3_eco.odb $spef
read_parasitics $spef
set figures [list [eco_figures hold_0]]
set rounds {}

for {set round 1} {$round <= $eco_hold_rounds} {incr round} {
  set last [lindex $figures end]
  if {[dict get $last hold_wns] >= $eco_hold_trigger && [dict get $last slow_hold_wns] >= $eco_hold_trigger} {
    break
  }
  set targets [hold_endpoints $eco_hold_trigger]
  set nets [endpoint_nets $targets]
  puts "eco_hold: round $round, [llength $targets] endpoints under $eco_hold_trigger ps on [llength $nets] nets"
  foreach pin $targets {
    puts "eco_hold:   [get_full_name $pin]"
  }
  if {[llength $nets] == 0} {
    error "eco_hold: hold is under the trigger, but no net into an endpoint under it may take a cell"
  }

  # repair, as in the ECO stage, with only the nets into the endpoints open to it
  set cells_before [cell_snapshot]
  set nets_before [net_snapshot]
  pin_access
  global_route -congestion_report_file $reports/eco_hold_${round}_congestion.rpt
  global_route -start_incremental
  estimate_parasitics -placement
  foreach scene [list $eco_slow $eco_fast] {
    read_spef -corner $scene $spef
  }
  set_dont_touch [get_nets *]
  unset_dont_touch [get_nets $nets]
  foreach pattern $eco_hold_cells {
    unset_dont_use [get_lib_cells $pattern]
  }
  repair_timing -hold -setup_margin $eco_setup_margin -hold_margin $eco_hold_margin
  unset_dont_touch [get_nets *]
  puts [format "eco_hold: round %d, after the repair hold %.1f ps at %s with estimated changed nets" \
    $round [worst_slack -min -scene $eco_fast] $eco_fast]

  # legalization, with only new and resized cells free at first
  foreach radius {0 5 20} {
    set locked [lock_unchanged $cells_before $radius]
    set failed [catch {detailed_placement} message]
    foreach inst $locked {
      $inst setPlacementStatus PLACED
    }
    if {!$failed} {
      break
    }
    puts "eco_hold: legalization with the cells beyond $radius um locked failed"
  }
  if {$failed} {
    error $message
  }
  check_placement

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
  if {$added + $resized == 0} {
    error "eco_hold: round $round changed no cell, so hold stays under the trigger"
  }

  # only the changed nets lose their wires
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
  global_route -end_incremental -congestion_report_file $reports/eco_hold_${round}_congestion_incremental.rpt
  detailed_route -output_drc $reports/eco_hold_${round}_drc.rpt -verbose 1
  set antenna_rounds 0
  while {[check_antennas] > 0 && $antenna_rounds < 3} {
    repair_antennas
    detailed_route -output_drc $reports/eco_hold_${round}_drc.rpt -verbose 1
    incr antenna_rounds
  }
  set antennas [check_antennas -report_file $reports/eco_hold_${round}_antennas.rpt]
  global_connect
  set unrouted [unrouted_nets]
  if {[llength $unrouted] > 0 || ![design_is_routed]} {
    error "eco_hold: [llength $unrouted] nets are left unrouted: [lrange $unrouted 0 19]"
  }
  write_db $build/5_4_hold.odb.new

  # timing on the new wires
  extract $build/5_4_hold.odb.new $spef
  read_parasitics $spef
  lappend figures [eco_figures hold_$round]
  lappend rounds [dict create targets [llength $targets] nets [llength $nets] added $added \
    resized $resized moved $moved changed [llength $changed] antenna_rounds $antenna_rounds \
    drc [count_drc $reports/eco_hold_${round}_drc.rpt] antennas $antennas]
}

set report [open $reports/eco_hold.rpt w]
if {[llength $rounds] == 0} {
  puts $report "eco_hold: no endpoint under the hold trigger ($eco_hold_trigger ps) on the ECO stage's extracted wires, so the database is written unchanged"
} elseif {[dict get [lindex $figures end] hold_wns] < $eco_hold_trigger \
            || [dict get [lindex $figures end] slow_hold_wns] < $eco_hold_trigger} {
  puts $report "eco_hold: hold is still under the trigger ($eco_hold_trigger ps) after $eco_hold_rounds rounds"
}
set header [format "%-34s %10s" "" "before"]
for {set round 1} {$round <= [llength $rounds]} {incr round} {
  append header [format " %10s" "round $round"]
}
puts $report $header
foreach {key label} [list \
  setup_wns "setup wns at $eco_slow (ps)" \
  setup_tns "setup tns at $eco_slow (ps)" \
  hold_wns "hold worst at $eco_fast (ps)" \
  hold_tns "hold tns at $eco_fast (ps)" \
  fast_setup_wns "setup wns at $eco_fast (ps)" \
  slow_hold_wns "hold worst at $eco_slow (ps)"] {
  set line [format "%-34s" $label]
  foreach figure $figures {
    append line [format " %10.1f" [dict get $figure $key]]
  }
  puts $report $line
}
foreach {key label} {slew "max slew violations" capacitance "max capacitance violations" fanout "max fanout violations"} {
  set line [format "%-34s" $label]
  foreach figure $figures {
    append line [format " %10d" [dict get $figure $key]]
  }
  puts $report $line
}
foreach {key label} {targets "endpoints under the trigger" nets "nets open to the repair" \
                     added "cells added" resized "cells resized" moved "cells moved" changed "nets changed" \
                     antenna_rounds "antenna repair rounds" drc "route drc violations" antennas "antenna violations"} {
  if {[llength $rounds] == 0} {
    break
  }
  set line [format "%-34s %10s" $label ""]
  foreach counts $rounds {
    append line [format " %10d" [dict get $counts $key]]
  }
  puts $report $line
}
puts $report ""
puts $report [format "margins: setup %s ps, hold %s ps for endpoints under %s ps, at most %d rounds" \
  $eco_setup_margin $eco_hold_margin $eco_hold_trigger $eco_hold_rounds]
close $report
puts [exec cat $reports/eco_hold.rpt]

if {[llength $rounds] == 0} {
  # the copy keeps the ECO database's date, older than the stage's stamp
  file copy -force $build/5_3_eco.odb $build/5_4_hold.odb
  exec touch $build/5_4_hold.odb
} else {
  file rename -force $build/5_4_hold.odb.new $build/5_4_hold.odb
}
