source flow/common/kit.tcl
source flow/common/liberty_supply.tcl
set build $::env(TILE_BUILD)
set corner $::env(TILE_CORNER)
set role [dict get {ss slow tt typical ff fast} $corner]
set views $build/views_placed
set_thread_count 8

# views of the placed tile, for the top's synthesis and early sign-off in
# continuous integration, where the tile is not routed; wires are estimated
# from placement and the clock is ideal
read_kit_liberty $corner
read_db $build/3_place.odb
read_sdc constraints/mdf_tile.views.sdc
set_kit_parasitics M6
estimate_parasitics -placement

file mkdir $views
write_timing_model -library_name mdf_tile_$role -cell_name mdf_tile $views/mdf_tile_$role.lib
liberty_supply_pins $views/mdf_tile_$role.lib
file copy -force $views/mdf_tile_$role.lib $views/mdf_tile_$corner.lib
if {$corner eq "ss"} {
  write_abstract_lef -bloat_occupied_layers $views/mdf_tile.lef
}
