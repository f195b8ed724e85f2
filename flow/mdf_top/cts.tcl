source flow/mdf_top/setup.tcl
source flow/mdf_top/clock.tcl
read_db $build/3_place.odb
set reports $build/reports
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set sdc constraints/mdf_top.func.sdc

read_sdc $sdc
unset_case_analysis [get_ports scan_en]
set_wire_parasitics
set_routing_layers -signal M2-M7 -clock M5-M7
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4_*}

# The platform's clock estimate is M2's resistance, but the trees are routed
# on M5 to M7, so they are estimated on M6 along the strip and M5 across it. M4
# is left out because it has 70% more resistance than M6.
set_wire_rc -clock -layers {M6 M5}
set buffer_master [[ord::get_db] findMaster $trunk_buffer]

proc add_buffer {name x y input_net} {
  global block buffer_master dbu
  set buffer [odb::dbInst_create $block $buffer_master $name]
  $buffer setLocation [expr {int($x * $dbu)}] [expr {int($y * $dbu)}]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $input_net
  set output_net [odb::dbNet_create $block ${name}_out]
  $output_net setSigType CLOCK
  [$buffer findITerm Y] connect $output_net
  return $output_net
}

# tile columns and the strip between the rows
set columns {}
set strip_low 0
set strip_high 1e9
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set pin_box [[$inst findITerm core_clk] getBBox]
  set x [expr {double([$pin_box xMin] + [$pin_box xMax]) / 2 / $dbu}]
  dict lappend columns $x $inst
  set box [$inst getBBox]
  if {[$inst getOrient] eq "R0"} {
    set strip_high [expr {min($strip_high, double([$box yMin]) / $dbu)}]
  } else {
    set strip_low [expr {max($strip_low, double([$box yMax]) / $dbu)}]
  }
}
set column_x [lsort -real [dict keys $columns]]
if {[llength $column_x] != 4} {
  error "cts: expected four tile columns, found [llength $column_x]"
}
set trunk_y [expr {($strip_low + $strip_high) / 2}]
set west_branch [expr {([lindex $column_x 0] + [lindex $column_x 1]) / 2}]
set east_branch [expr {([lindex $column_x 2] + [lindex $column_x 3]) / 2}]
set centre [expr {($west_branch + $east_branch) / 2}]

# Trunk. The core_clk port sits at the west end of the strip, and an H-tree
# from the die's centre along the strip reaches the four tile columns at one
# time. The tiles' flip-flops sit about 195 ps (SS) behind their clock pins,
# so each column point feeds its two tiles directly and the top's registers
# around it through a delay, and the shared trunk stays common to both.
set port [$block findBTerm core_clk]
set port_net [$port getNet]
set port_loads [$port_net getITerms]
set port_x [expr {double([[$port getBBox] xMax]) / $dbu}]

set root_net [add_buffer clk_trunk_root [expr {$port_x + 4.0}] $trunk_y $port_net]
set repeat_net [add_buffer clk_trunk_repeat [expr {($port_x + $centre) / 2}] $trunk_y $root_net]
set centre_net [add_buffer clk_trunk_centre $centre $trunk_y $repeat_net]
set branch_nets [list \
  [add_buffer clk_trunk_west $west_branch $trunk_y $centre_net] \
  [add_buffer clk_trunk_east $east_branch $trunk_y $centre_net]]

set zone_nets {}
set index 0
foreach x $column_x {
  set column_net [add_buffer clk_column_$index $x $trunk_y [lindex $branch_nets [expr {$index / 2}]]]
  set tile_net [add_buffer clk_tiles_$index $x [expr {$trunk_y - 1.08}] $column_net]
  foreach tile [dict get $columns $x] {
    set iterm [$tile findITerm core_clk]
    $iterm disconnect
    $iterm connect $tile_net
  }
  lappend zone_nets [add_buffer clk_zone_$index $x [expr {$trunk_y + 1.08}] $column_net]
  incr index
}

# each register joins the zone of the nearest column
foreach iterm $port_loads {
  set inst [$iterm getInst]
  if {[[$inst getMaster] isBlock] || [$iterm getNet] ne $port_net} {
    continue
  }
  set x [expr {double([lindex [$inst getLocation] 0]) / $dbu}]
  set zone [zone_of $x]
  $iterm disconnect
  $iterm connect [lindex $zone_nets $zone]
}
foreach net $zone_nets {
  puts "cts: [$net getName] has [llength [$net getITerms]] loads"
}

# trees of the zones and of hclk; the trunk is left as built
clock_tree_synthesis -clk_nets [concat [lmap net $zone_nets {$net getName}] hclk] \
  -root_buf $clock_buffer -buf_list $clock_buffer -sink_clustering_enable -repair_clock_nets
set_placement_padding -masters [list $clock_buffer $trunk_buffer] -left 2 -right 2
detailed_placement

# zone delays against the tiles' flip-flops, with placement wires
set ::clock_tree_built 1
read_sdc $sdc
unset_case_analysis [get_ports scan_en]
set_propagated_clock [all_clocks]
file delete $reports/clock_balance.txt
balance_zones cts placement 0

# timing with the trees
# the port budgets count from the mean arrival once the trees exist, so the
# constraints are read again
read_sdc $sdc
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement
repair_timing -setup -repair_tns 100
# The source lanes' hold repair fills the west end of the strip, where the
# route then detours (run S1), so the kit's delay cells, which the platform
# bars, are freed for it: each gives the delay of several buffers.
unset_dont_use [get_lib_cells HB*xp67_ASAP7_75t_*]

# what hold repair is given, by where the paths start
set out [open $reports/cts_hold_before_repair.txt w]
foreach {group from} [list src_ [get_ports src_*] s1 [get_pins -quiet u_spine.*s1_*/CLK] \
                        scan_in [get_ports scan_in*]] {
  set paths [find_timing_paths -from $from -path_delay min -corner fast -slack_max 0 -group_path_count 100000 -endpoint_path_count 1]
  set worst [expr {[llength $paths] ? [format %.1f [expr {[[lindex $paths 0] slack] * 1e12}]] : "none"}]
  puts $out [format "%-8s %6d failing endpoints at FF, worst %s ps" $group [llength $paths] $worst]
}
close $out
report_checks -path_delay min -corner fast -from [get_ports src_*] -format full_clock_expanded \
  > $reports/cts_hold_src_path.txt
# Input ports count from the mean arrival with no credit for a shared clock
# path, so a capture register behind the whole insertion (about 330 ps at FF)
# misses hold by the 10% of derates on it (run S1: 2,300 hold buffers at the
# west end, which overflowed its global route). Each input's own port buffer
# becomes the smallest delay cell that gives the hold margin, and repair adds
# cells only where the largest is not enough. The scan inputs that feed a
# tile keep 15 ps, because flat timing reads hold inside a tile about 5 ps
# worse than its views do (run S2).
set delay_cells [lmap size {1 2 3 4} {string cat HB${size}xp67_ASAP7_75t_L}]
set swapped [dict create]
foreach port [get_ports -quiet {src_* scan_in* core_rst_n}] {
  set margin [expr {[string match scan_in* [get_full_name $port]] ? 15.0 : 10.0}]
  set net [[$block findBTerm [get_full_name $port]] getNet]
  set loads [$net getITerms]
  if {[llength $loads] != 1} {
    continue
  }
  set buffer [[lindex $loads 0] getInst]
  if {![string match BUF* [[$buffer getMaster] getName]]} {
    continue
  }
  set output [get_pins [$buffer getName]/Y]
  if {[get_property $output slack_min] >= $margin} {
    continue
  }
  foreach cell $delay_cells {
    replace_cell [$buffer getName] $cell
    if {[get_property $output slack_min] >= $margin} {
      break
    }
  }
  dict incr swapped [[$buffer getMaster] getName]
}
puts "cts: port buffers swapped for delay cells: $swapped"
estimate_parasitics -placement
repair_timing -hold -hold_margin 6
detailed_placement
check_placement
global_connect

write_db $build/4_cts.odb

# reports in functional mode
set_case_analysis 0 [get_ports scan_en]
estimate_parasitics -placement
measure_zones "cts final" placement
set label cts
source flow/mdf_top/reports.tcl
report_clock_skew > $reports/cts_skew.txt
