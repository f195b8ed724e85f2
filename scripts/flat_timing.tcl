set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set run ${mode}_$corner
set run_dir $::env(FLAT_OUT)/$run
file mkdir $run_dir
set summary_file $run_dir/summary.txt
set figures [list run $run]
set start [clock seconds]

proc write_summary {} {
  global summary_file figures
  set summary [open $summary_file w]
  foreach {name value} $figures {
    puts $summary "$name $value"
  }
  close $summary
}

proc figure {name value} {
  global figures
  lappend figures $name $value
  puts [format "%-28s %s" $name $value]
}

proc fail {message} {
  global run
  figure status "error: $message"
  write_summary
  puts "ERROR flat $run: $message"
  exit 1
}

proc check {name value} {
  global run
  set verdict [expr {$value >= 0 ? "PASS" : "FAIL"}]
  figure $name $value
  figure ${name}_verdict $verdict
  puts "$verdict flat $run $name $value"
}

# inputs
if {$mode ni {func shift}} {
  fail "mode $mode is neither func nor shift"
}
if {$corner ni {SS FF}} {
  fail "corner $corner is neither SS nor FF"
}
set sdc_file constraints/mdf_top.$mode.sdc
set top_netlist $::env(FLAT_TOP_NETLIST)
set top_spef $::env(FLAT_TOP_SPEF)
set tile_netlist $::env(FLAT_TILE_NETLIST)
set tile_spef $::env(FLAT_TILE_SPEF)
set top_wires [expr {$top_spef eq "none" ? "unannotated" : "annotated"}]
set inputs [list $sdc_file $top_netlist $tile_netlist $tile_spef]
if {$top_wires eq "annotated"} {
  lappend inputs $top_spef
}
foreach file $inputs {
  if {![file readable $file]} {
    fail "missing $file"
  }
}
figure top_netlist $top_netlist
figure top_spef $top_spef
figure tile_netlist $tile_netlist
figure tile_spef $tile_spef
figure top_wires $top_wires
if {$top_wires eq "unannotated"} {
  puts "NOTE flat $run: the top's wires are not annotated and its clock network is ideal"
}

# kit liberty of one corner
# with scan_en high, case analysis makes the condition of the ICG's conditional falling arc
# true, and OpenSTA then drops the plain arc, so GCLK never rises and every gated register
# goes untimed. The SEQ libraries are read from copies without that condition.
proc read_seq_liberty {source target} {
  set input [open $source]
  set output [open $target w]
  set arc ""
  set removed 0
  while {[gets $input line] >= 0} {
    if {[regexp {^\s*\w+\s*\(.*\)\s*\{} $line]} {
      set arc ""
    }
    regexp {^\s*timing_type : (\w+);} $line -> arc
    if {$arc eq "combinational_fall" && [string trim $line] eq {when : "(ENA) + (!ENA * SE)";}} {
      incr removed
      continue
    }
    puts $output $line
  }
  close $input
  close $output
  read_liberty $target
  file delete $target
  return $removed
}

set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
suppress_msg 1212
set removed 0
foreach vt {LVT SLVT} {
  foreach group {AO INVBUF OA SIMPLE} {
    read_liberty [glob $lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_*.lib*]
  }
  set seq [glob $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_*.lib]
  incr removed [read_seq_liberty $seq $run_dir/[file tail $seq]]
}
if {$removed == 0} {
  fail "no ICG arc condition found in the SEQ libraries"
}
figure icg_conditions_removed $removed
set_cmd_units -time ps -capacitance fF

# netlists
read_verilog $tile_netlist
read_verilog $top_netlist
link_design mdf_top

set tiles {}
for {set index 0} {$index < 8} {incr index} {
  set tile [get_cells -quiet "g_tile\[$index\].u_tile"]
  if {$tile eq "" || [get_property $tile ref_name] ne "mdf_tile"
      || ![get_property $tile is_hierarchical]
      || ![llength [get_cells -quiet [get_full_name $tile]/*]]} {
    fail "g_tile\[$index\].u_tile is not linked to the mdf_tile netlist"
  }
  lappend tiles $tile
}

# unlinked cells
# a leaf cell without a liberty cell is a black box, which times nothing. Tap cells have no
# liberty view and carry no signal.
set unlinked {}
set taps 0
set leaf_cells [get_cells -hierarchical * -filter "is_hierarchical == 0"]
foreach cell $leaf_cells {
  if {[get_property $cell liberty_cell] ne "NULL"} {
    continue
  }
  if {[string match TAPCELL_* [get_property $cell ref_name]]} {
    incr taps
  } else {
    lappend unlinked [get_full_name $cell]
  }
}
if {[llength $unlinked]} {
  fail "[llength $unlinked] cells not linked to a liberty cell, [lrange $unlinked 0 4]"
}
figure leaf_cells [llength $leaf_cells]
figure tap_cells $taps

# ports with two drivers
# the scan stitch removes the tie that held each top scan_out low, so taking a buffer fed
# only by a tie cell off an output port is a guard. Any other second driver fails the run.
proc tied_buffer {pin} {
  set inputs [get_pins -of_objects [get_cells -of_objects $pin] -filter "direction == input"]
  if {[llength $inputs] != 1} {
    return 0
  }
  set source [get_pins -quiet -of_objects [get_nets -of_objects $inputs] \
    -filter "direction == output"]
  if {[llength $source] != 1} {
    return 0
  }
  string match TIE* [get_property [get_cells -of_objects $source] ref_name]
}

set detached {}
foreach port [get_ports -filter "direction == output" *] {
  set drivers [get_pins -quiet -of_objects [get_nets -quiet [get_full_name $port]] \
    -filter "direction == output"]
  if {[llength $drivers] < 2} {
    continue
  }
  set kept {}
  foreach pin $drivers {
    if {[tied_buffer $pin]} {
      disconnect_pin [get_full_name [get_nets -of_objects $pin]] $pin
      lappend detached [get_full_name $pin]
    } else {
      lappend kept [get_full_name $pin]
    }
  }
  if {[llength $kept] != 1} {
    fail "port [get_full_name $port] has [llength $kept] drivers, $kept"
  }
}
figure detached_tie_buffers [llength $detached]
if {[llength $detached]} {
  puts "NOTE flat $run: tie buffers taken off output ports, $detached"
}

# ideal top clock
# the placed top has no clock tree, so its clock ports drive every top register and tile
# directly. Their nets are given no load, and the top's clock then arrives at once, as an
# ideal clock would, while the tiles' own trees keep their latency.
if {$top_wires eq "unannotated"} {
  set_load -subtract_pin_load 0 [get_nets {core_clk hclk}]
}

# parasitics
# the top's SPEF goes first, because it replaces what a net already holds, while each tile's
# SPEF adds its part of a boundary net to the parasitics of the net outside
if {$top_wires eq "annotated"} {
  read_spef $top_spef
}
foreach tile $tiles {
  read_spef -path [get_full_name $tile] $tile_spef
}

# annotation
# a driver with loads counts when it has no parasitics, and a load when the parasitics of its
# driver's net leave it out. Without the top's SPEF, nets driven from the top are not
# counted, because the tiles' parts of them stay apart from their drivers.
proc inside_tile {name} {
  string match {g_tile\[[0-7]\].u_tile/*} [string map {\\ {}} $name]
}

with_output_to_variable annotation {
  report_parasitic_annotation -report_unannotated
}
set unannotated {}
set section ""
set driver ""
foreach line [split $annotation \n] {
  if {[regexp {^Found \d+ (partially )?unannotated} $line -> partially]} {
    set section [expr {$partially eq "" ? "drivers" : "loads"}]
    continue
  }
  set name [string trim $line]
  if {$name eq ""} {
    continue
  }
  if {$section eq "drivers"} {
    if {$top_wires eq "unannotated" && ![inside_tile $name]} {
      continue
    }
    set pin [get_pins -quiet $name]
    set net [expr {$pin eq "" ? [get_nets -quiet $name] : [get_nets -quiet -of_objects $pin]}]
    if {$net in {"" NULL}
        || ![llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
      continue
    }
  } elseif {![string match "  *" $line]} {
    set driver $name
    continue
  } elseif {$top_wires eq "unannotated" && !([inside_tile $name] && [inside_tile $driver])} {
    continue
  }
  lappend unannotated $name
}

set listing [open $run_dir/unannotated.txt w]
puts $listing [join $unannotated \n]
close $listing
figure unannotated_pins [llength $unannotated]
set unannotated_limit 10
if {[llength $unannotated] > $unannotated_limit} {
  fail "[llength $unannotated] pins without parasitics, [lrange $unannotated 0 4]"
}

# constraints
# The SDC counts its port budgets from the mean clock arrival at the registers, which it
# reads only once the tree is built. The specification takes that mean over the top's own
# registers, as the top's sign-off sees them with the tiles as macros, but in one flat
# session the SDC's helper would also count the tiles' 36,700 registers. The core_clk
# reference is therefore the top register nearest the mean of the top's own, at this corner.
proc top_reference {clock} {
  set_propagated_clock [get_clocks $clock]
  set arrivals {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    if {[inside_tile [get_full_name $pin]]} {
      continue
    }
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    if {$early eq "" || $late eq ""} {
      continue
    }
    lappend arrivals [list $pin [expr {($early + $late) / 2.0}]]
  }
  if {![llength $arrivals]} {
    fail "no top register of $clock for the port budgets' reference"
  }
  set mean [expr {[tcl::mathop::+ {*}[lmap item $arrivals {lindex $item 1}]] / [llength $arrivals]}]
  set best [lindex [lsort -real -index 1 [lmap item $arrivals {
    list [lindex $item 0] [expr {abs([lindex $item 1] - $mean)}]
  }]] 0 0]
  figure reference_${clock} [get_full_name $best]
  figure reference_${clock}_mean_ps [format %.1f $mean]
  return [list -clock $clock -reference_pin $best]
}

set sdc_text [read [open $sdc_file]]
set pattern {[at_mean_arrival core_clk]}
if {[string first $pattern $sdc_text] < 0} {
  fail "$sdc_file no longer takes core_clk's reference from at_mean_arrival"
}
set flat_sdc $run_dir/[file tail $sdc_file]
set out [open $flat_sdc w]
puts -nonewline $out [string map [list $pattern {[top_reference core_clk]}] $sdc_text]
close $out
set ::clock_tree_built 1
read_sdc $flat_sdc
set_propagated_clock [all_clocks]
figure seconds_to_constraints [expr {[clock seconds] - $start}]

# slack
# a path end lasts only until the next search, so its slack is read at once
proc worst_slack {side args} {
  set ends [find_timing_paths -path_delay $side -group_path_count 1 -sort_by_slack {*}$args]
  if {![llength $ends]} {
    return ""
  }
  format %.1f [get_property [lindex $ends 0] slack]
}

proc failing_endpoints {side} {
  llength [find_timing_paths -path_delay $side -slack_max 0 -group_path_count 1000000 \
    -endpoint_path_count 1]
}

proc ps {seconds} {
  format %.1f [sta::time_sta_ui $seconds]
}

if {[worst_slack max] eq "" || [worst_slack min] eq ""} {
  fail "no constrained paths"
}
check setup_wns_ps [ps [sta::worst_slack_cmd max]]
figure setup_tns_ps [ps [sta::total_negative_slack_cmd max]]
figure setup_failing_endpoints [failing_endpoints max]
check hold_wns_ps [ps [sta::worst_slack_cmd min]]
figure hold_tns_ps [ps [sta::total_negative_slack_cmd min]]
figure hold_failing_endpoints [failing_endpoints min]

# worst paths
foreach {side label} {max setup min hold} {
  set report $run_dir/$label.rpt
  report_checks -path_delay $side -group_path_count 50 -format end > $report
  report_checks -path_delay $side -group_path_count 3 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 1 >> $report
  puts "worst $label paths ($report)"
  set ends [find_timing_paths -path_delay $side -group_path_count 5 -sort_by_slack]
  foreach end [lrange $ends 0 4] {
    puts [format "  %8.1f  %s -> %s" [get_property $end slack] \
      [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]]
  }
}

# spine root to tile input
# each tile's spine pins lie between the S2 registers and its T1 registers, so the paths
# through them are the S2 to T1 paths of that tile
set spine_root [get_cells -quiet u_spine.*s2_*]
if {[llength $spine_root] != 704} {
  fail "expected 704 S2 registers in u_spine, found [llength $spine_root]"
}
set spine_hold {}
set spine_setup {}
foreach tile $tiles {
  set name [get_full_name $tile]
  set index [lsearch -exact $tiles $tile]
  set spine_pins [get_pins $name/spine_*]
  set hold [worst_slack min -from $spine_root -through $spine_pins]
  set setup [worst_slack max -from $spine_root -through $spine_pins]
  if {$hold eq "" || $setup eq ""} {
    fail "no S2 paths into $name"
  }
  figure s2_t1_hold_ps.tile$index $hold
  figure s2_t1_setup_ps.tile$index $setup
  lappend spine_hold $hold
  lappend spine_setup $setup
}
check s2_t1_hold_ps [tcl::mathfunc::min {*}$spine_hold]
check s2_t1_setup_ps [tcl::mathfunc::min {*}$spine_setup]

# inside the tiles
# paths with both ends in one tile, to set beside the tile's own sign-off
set tile_registers {}
foreach cell [all_registers -cells] {
  if {[inside_tile [get_full_name $cell]]} {
    lappend tile_registers $cell
  }
}
figure tile_setup_ps [worst_slack max -from $tile_registers -to $tile_registers]
figure tile_hold_ps [worst_slack min -from $tile_registers -to $tile_registers]
foreach {side label} {max setup min hold} {
  report_checks -path_delay $side -from $tile_registers -to $tile_registers \
    -format full_clock_expanded -fields {slew cap fanout} -digits 1 >> $run_dir/$label.rpt
}

# port paths
# the source-lane and egress budgets, with the insertion of both levels
figure src_s1_setup_ps [worst_slack max -from [get_ports src_*]]
figure src_s1_hold_ps [worst_slack min -from [get_ports src_*]]
figure t5_egr_setup_ps [worst_slack max -to [get_ports egr_*]]
figure t5_egr_hold_ps [worst_slack min -to [get_ports egr_*]]

# clock insertion
# counted from the core_clk port with the SDC's derates, late for the greatest and early for
# the least
set clock_port [sta::get_port_pin [get_ports core_clk]]

proc insertion {clock_pins} {
  global clock_port
  set late {}
  set early {}
  foreach pin $clock_pins {
    lappend late [get_property $pin arrival_max_rise]
    lappend early [get_property $pin arrival_min_rise]
  }
  set least [expr {[tcl::mathfunc::min {*}$early] - [get_property $clock_port arrival_min_rise]}]
  set greatest [expr {[tcl::mathfunc::max {*}$late] - [get_property $clock_port arrival_max_rise]}]
  list $least $greatest
}

set source_registers [get_pins -quiet u_spine.*s1_*/CLK]
if {![llength $source_registers]} {
  fail "no S1 registers in u_spine"
}
lassign [insertion $source_registers] least_s1 greatest_s1
figure s1_insertion_min_ps [format %.1f $least_s1]
figure s1_insertion_max_ps [format %.1f $greatest_s1]

# T5 is the register that drives the tile's egr_ outputs
set all_least {}
set all_greatest {}
foreach tile $tiles {
  set name [get_full_name $tile]
  set index [lsearch -exact $tiles $tile]
  set clock_pins [get_pins -quiet $name/g_port*egress_q*/CLK]
  if {[llength $clock_pins] != 288} {
    fail "expected 288 T5 registers in $name, found [llength $clock_pins]"
  }
  lassign [insertion $clock_pins] least greatest
  figure t5_insertion_ps.tile$index [format "%.1f %.1f" $least $greatest]
  lappend all_least $least
  lappend all_greatest $greatest
}
figure t5_insertion_min_ps [format %.1f [tcl::mathfunc::min {*}$all_least]]
figure t5_insertion_max_ps [format %.1f [tcl::mathfunc::max {*}$all_greatest]]

# insertion limits of the specification (Clock insertion at the ports), as the room left
# under each maximum and above the least insertion to S1 at FF
set limits [dict create SS {t5_max 620 s1_max 620} FF {t5_max 400 s1_max 400 s1_min 300}]
foreach {name limit} [dict get $limits $corner] {
  switch $name {
    t5_max { check t5_insertion_room_ps [format %.1f [expr {$limit - [tcl::mathfunc::max {*}$all_greatest]}]] }
    s1_max { check s1_insertion_room_ps [format %.1f [expr {$limit - $greatest_s1}]] }
    s1_min { check s1_insertion_floor_ps [format %.1f [expr {$least_s1 - $limit}]] }
  }
}

# verdict
figure seconds [expr {[clock seconds] - $start}]
set failed [expr {[lsearch -exact $figures FAIL] >= 0}]
figure status [expr {$failed ? "fail" : "pass"}]
write_summary
exit [expr {$failed ? 2 : 0}]
