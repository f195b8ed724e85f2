source flow/mdf_top/setup.tcl
read_db $build/2_floorplan.odb

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set die [$block getDieArea]
set core_x [expr {double([$core xMin]) / $dbu}]
set core_y [expr {double([$core yMin]) / $dbu}]
set die_width [expr {double([$die xMax]) / $dbu}]
set die_height [expr {double([$die yMax]) / $dbu}]
set halo 2.16

set tiles [lmap inst [$block getInsts] {
  expr {[[$inst getMaster] isBlock] ? $inst : [continue]}
}]

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# pdngen's offset runs from the core edge to the centre of a pair's first
# strap (VSS on M5, VDD above); this one centres the pair on a line
proc pair_offset {centre strap core_edge} {
  lassign $strap width spacing pitch
  set offset [expr {$centre - ($width + $spacing) / 2 - $core_edge}]
  return [expr {$offset - floor($offset / $pitch) * $pitch}]
}

# M6 pairs in the middle of the rows of both margins and at an even pitch
# between them, so that the egress buffers have straps above them
set south_top 1e9
set north_bottom 0
foreach inst $tiles {
  set box [$inst getBBox]
  set south_top [expr {min($south_top, double([$box yMin]) / $dbu - $halo)}]
  set north_bottom [expr {max($north_bottom, double([$box yMax]) / $dbu + $halo)}]
}
set south_centre [expr {($core_y + $south_top) / 2}]
set north_centre [expr {($north_bottom + $die_height - $core_y) / 2}]
lassign $grid_m6 m6_width m6_spacing m6_pitch
set m6_pitch [expr {round(1000 * ($north_centre - $south_centre) / round(($north_centre - $south_centre) / $m6_pitch)) / 1000.0}]
set m6 [list $m6_width $m6_spacing $m6_pitch]

# M7 pairs in the middle of every channel and at an even pitch between them
set tile_west {}
foreach inst $tiles {
  lappend tile_west [expr {double([[$inst getBBox] xMin]) / $dbu}]
}
set tile_west [lsort -real -unique $tile_west]
set tile_pitch [expr {[lindex $tile_west 1] - [lindex $tile_west 0]}]
set first_channel [expr {([lindex $tile_west 0] + $core_x) / 2}]
lassign $grid_m7 m7_width m7_spacing m7_pitch
set m7_pitch [expr {round(1000 * $tile_pitch / round($tile_pitch / $m7_pitch)) / 1000.0}]
set m7 [list $m7_width $m7_spacing $m7_pitch]

# M8 and M9 pairs centred on the bump rows and columns
set bumps [bump_array $die_width $die_height]
lassign [lindex $bumps 0] - bump_x bump_y

puts [format "pdn: M6 pitch %.3f um, M7 pitch %.3f um, bumps from (%.2f, %.2f) um" $m6_pitch $m7_pitch $bump_x $bump_y]

# standard cell grid: rails, straps and the mesh
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
# M5 pairs midway between the tiles' clock pins, which are M5 pins on the
# tiles' strip edges with no way out but straight up the strip on M5
set clock_pin_x {}
foreach inst $tiles {
  set box [[$inst findITerm core_clk] getBBox]
  lappend clock_pin_x [expr {double([$box xMin] + [$box xMax]) / 2 / $dbu}]
}
lassign $grid_m5 width spacing pitch
set m5_offset [pair_offset [expr {[lindex $clock_pin_x 0] + $pitch / 2}] $grid_m5 $core_x]
foreach x $clock_pin_x {
  set phase [expr {fmod($x - $core_x - $m5_offset - ($width + $spacing) / 2 + 100 * $pitch, $pitch)}]
  if {abs($phase - $pitch / 2) > 0.2} {
    error "pdn: the clock pin at $x um is not midway between M5 pairs"
  }
}
add_pdn_stripe -grid core -layer M5 -width $width -spacing $spacing -pitch $pitch -offset $m5_offset
foreach {layer strap centre edge} [list \
    M6 $m6 $south_centre $core_y \
    M7 $m7 $first_channel $core_x \
    M8 $mesh_strap $bump_y $core_y \
    M9 $mesh_strap $bump_x $core_x] {
  lassign $strap width spacing pitch
  add_pdn_stripe -grid core -layer $layer -width $width -spacing $spacing -pitch $pitch \
    -offset [pair_offset $centre $strap $edge] -starts_with POWER
}
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# default via arrays between the upper straps break the cut spacing rules
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch 0.08
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# tiles: their M7 supply pins meet the M8 mesh. The straps stop one row
# closer to a tile than the rows do, so that the last rail of every row
# next to a tile gets its vias. On the egress side they come to within
# 0.5 um of the tile, because with the full halo there pdngen leaves the
# margin's M7 straps without a path up (PDN-0179).
set strap_halo [expr {$halo - 0.27}]
set edge 0.5
define_pdn_grid -macro -cells mdf_tile -orient R0 -name north_tiles -voltage_domains CORE \
  -halo [list $strap_halo $strap_halo $strap_halo $edge]
define_pdn_grid -macro -cells mdf_tile -orient MX -name south_tiles -voltage_domains CORE \
  -halo [list $strap_halo $edge $strap_halo $strap_halo]
add_pdn_connect -grid north_tiles -layers {M7 M8} -cut_pitch 0.08
add_pdn_connect -grid south_tiles -layers {M7 M8} -cut_pitch 0.08

pdngen

# every supply pin must reach the grid
set_wire_parasitics
foreach net {VDD VSS} {
  if {![check_power_grid -net $net -floorplanning -dont_require_terminals]} {
    error "pdn: $net is not connected"
  }
}

write_db $build/2_pdn.odb
