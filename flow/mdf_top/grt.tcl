source flow/mdf_top/setup.tcl
source flow/mdf_top/clock.tcl
read_db $build/4_cts.odb
set reports $build/reports
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set sdc constraints/mdf_top.func.sdc

set ::clock_tree_built 1
read_sdc $sdc
unset_case_analysis [get_ports scan_en]
set_propagated_clock [all_clocks]
set_wire_parasitics
set_routing_layers -signal M2-M7 -clock M5-M7
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4_*}

# global route
set_global_routing_layer_adjustment M2-M7 0.2
pin_access
global_route -congestion_report_file $reports/grt_congestion.rpt -verbose

# The zones' trees come out later on routed wires than on the placement
# estimate, and by different amounts, so their delays are set again.
find_columns
balance_zones grt global_routing 1

# the port budgets' reference register is chosen again on the routed clocks
read_sdc $sdc
unset_case_analysis [get_ports scan_en]

# repair on the routed wires
estimate_parasitics -global_routing
# Detailed routing and extraction moved slews up to 25 ps past the 320 ps
# limit with a 12% margin here (runs S1 and S2, on the read data OR tree and
# the source lanes' gating), setup on the reset's fanout by 6 ps and hold at
# the tiles' scan inputs by 6 ps, so the repair here keeps margins for them
# (the slew and capacitance margins are in percent).
repair_design -slew_margin 25 -cap_margin 20
repair_timing -setup -repair_tns 100 -setup_margin 15
# The kit's delay cells, which the platform bars, are freed for hold repair,
# because each gives the delay of several buffers. S1 leads the mean arrival,
# so the source inputs need none (in run S1, with S1 at the mean, they took
# about 2,300 and overflowed the west end's global route).
unset_dont_use [get_lib_cells HB*xp67_ASAP7_75t_*]
repair_timing -hold -hold_margin 10
detailed_placement

# The repaired nets are routed again from scratch, because an incremental
# route of them ran in its maze stage for over 20 minutes without an end.
# Overflow stops the flow here rather than going to the detailed router.
global_route -congestion_report_file $reports/grt_congestion_repair.rpt -verbose
global_connect

write_db $build/5_1_grt.odb

# reports in functional mode
set_case_analysis 0 [get_ports scan_en]
estimate_parasitics -global_routing
measure_zones "grt final" global_routing
set label grt
source flow/mdf_top/reports.tcl
