source flow/common/kit.tcl
source flow/common/liberty_supply.tcl
set build $::env(TILE_BUILD)
set corner $::env(TILE_CORNER)
set role [dict get {ss slow tt typical ff fast} $corner]
set_thread_count 8

# one corner a session: with several loaded, every view gets the slow clock-to-output
read_kit_liberty $corner
read_db $build/6_final.odb
read_sdc constraints/mdf_tile.views.sdc
set_propagated_clock [all_clocks]

# parasitics of the routed wires, from the kit's one set of extraction rules
file mkdir $build/views
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build/views/mdf_tile_$corner.spef
read_spef $build/views/mdf_tile_$corner.spef

write_timing_model -library_name mdf_tile_$role -cell_name mdf_tile $build/views/mdf_tile_$role.lib
liberty_supply_pins $build/views/mdf_tile_$role.lib
if {$corner eq "ss"} {
  write_abstract_lef -bloat_occupied_layers $build/views/mdf_tile.lef
  file delete $build/reports/views.rpt
}

# insertion and slack at this corner with the functional constraints
set ::clock_tree_built 1
read_sdc constraints/mdf_tile.func.sdc
set out [open $build/reports/views.rpt a]
puts $out [format "%-7s insertion %6.1f ps, setup %6.1f ps, hold %6.1f ps (func, extracted)" $role \
  [mean_clock_arrival core_clk] [sta::time_sta_ui [sta::worst_slack_cmd max]] \
  [sta::time_sta_ui [sta::worst_slack_cmd min]]]
close $out
report_checks -path_delay min_max -group_path_count 5 -digits 1 > $build/reports/views_$corner.rpt
