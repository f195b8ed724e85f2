source flow/common/kit.tcl
source flow/common/liberty_supply.tcl
set build $::env(TOP_BUILD)
set tile_views $::env(TILE_VIEWS)
set corner $::env(TOP_CORNER)
set role [dict get {ss slow tt typical ff fast} $corner]
set_thread_count $::env(TOP_THREADS)

# one corner a session: with several loaded, every view gets the slow clock-to-output
read_kit_liberty $corner
read_liberty $tile_views/mdf_tile_$role.lib
read_db $build/6_final.odb
read_sdc constraints/mdf_top.views.sdc
set_propagated_clock [all_clocks]

# parasitics of the top's routed wires; the tiles' own are in their views
file mkdir $build/views
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build/views/mdf_top_$corner.spef
read_spef $build/views/mdf_top_$corner.spef

write_timing_model -library_name mdf_top_$role -cell_name mdf_top $build/views/mdf_top_$role.lib
liberty_supply_pins $build/views/mdf_top_$role.lib
if {$corner eq "ss"} {
  write_abstract_lef -bloat_occupied_layers $build/views/mdf_top.lef
}
