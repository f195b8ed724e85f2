source flow/mdf_top/setup.tcl
source flow/common/scan_stitch.tcl
read_db $build/2_pdn.odb
set reports $build/reports
file mkdir $reports

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set sdc constraints/mdf_top.func.sdc

read_sdc $sdc
# scan_en is left free in the flow, so that its tree is buffered for shift
# like any other net; the mode constraints hold it in sign-off
unset_case_analysis [get_ports scan_en]
set_wire_parasitics
set_routing_layers -signal M2-M7 -clock M4-M7
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4_*}

# global placement
global_placement -timing_driven -density 0.6
global_connect

# the top's own chains, stitched by location along the strip, with a lockup
# latch where a chain passes from one clock to the other
set chains {}
for {set chain 0} {$chain < 8} {incr chain} {
  lappend chains [list "scan_in\[$chain\]" "scan_out\[$chain\]"]
}
set lengths [stitch_scan_chains $chains y]
set shortest [tcl::mathfunc::min {*}$lengths]
set longest [tcl::mathfunc::max {*}$lengths]
if {$longest > 1.05 * $shortest} {
  error "place: top chains of $shortest to $longest flip-flops differ by more than 5%"
}

global_connect

# the chain ends and lockup latches change what the constraints select
read_sdc $sdc
unset_case_analysis [get_ports scan_en]

# the region has placed the east logic. It goes before legalizing, because
# the legalizer keeps every cell that is not a member out of a region, and
# the port and repair buffers are not.
foreach group [$block getGroups] {
  odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
  odb::dbRegion_destroy $region
}

# port buffers, then electrical repair with a margin, because the global
# route gives the long strip wires more slew than the placement estimate.
# Wires of over 150 um get repeaters, so that the read data from the west
# tiles reaches the hub at the east end within the cycle.
estimate_parasitics -placement
buffer_ports -inputs -outputs
repair_design -slew_margin 20 -cap_margin 20 -max_wire_length 150
global_connect

# legalize, then repair setup at both corners
detailed_placement
estimate_parasitics -placement
repair_timing -setup -repair_tns 100
detailed_placement

# the placement estimate takes the long strip wires at an average layer and
# no detour; the global route shows them on their real layers, so slew and
# setup are repaired once more against it, with a margin for the reroute
# that follows
set_global_routing_layer_adjustment M2-M7 0.25
global_route -allow_congestion -verbose -congestion_report_file $reports/place_congestion.rpt
estimate_parasitics -global_routing
global_route -start_incremental
repair_design -max_wire_length 150
repair_timing -setup -repair_tns 100 -setup_margin 30
detailed_placement
global_route -end_incremental -allow_congestion
check_placement -verbose
global_connect

write_db $build/3_place.odb
write_verilog $build/3_place.v

# reports in functional mode, with wires from the global route and, for
# comparison, from the placement estimate
set_case_analysis 0 [get_ports scan_en]
estimate_parasitics -global_routing
set label place
source flow/mdf_top/reports.tcl
estimate_parasitics -placement
set label place_estimate
source flow/mdf_top/reports.tcl
