source flow/common/kit.tcl
source flow/common/scan_swap.tcl
source flow/mdf_tile/grid.tcl
source flow/mdf_tile/settings.tcl
set build $::env(TILE_BUILD)
set_thread_count 8

read_kit_lefs
read_kit_liberty ss
read_verilog $::env(TILE_NETLIST)
link_design mdf_tile

replace_scan_flops scan_en
read_sdc constraints/mdf_tile.flow.sdc

# outline
# The die stays at the outline of RTL freeze, which the top's floorplan and the tile's sign-off
# goal hold; the margin keeps the M5 and M6 straps clear of the edge pins.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
set margin $tile_edge_margin
lassign $tile_die die_width die_height
set core_width [expr {$die_width - 2 * $margin}]
set core_height [expr {$die_height - 2 * $margin}]
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $platform_dir/openRoad/make_tracks.tcl

puts [format "floorplan: die %.3f x %.3f um, core %.3f x %.3f um" $die_width $die_height $core_width $core_height]
puts [format "floorplan: cell area %.1f um2, utilization %.1f%%" $cell_area \
  [expr {100 * $cell_area / ($core_width * $core_height)}]]

# taps
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L

# pins
# place_pin reports every pin that it moves in from the edge by half its length
suppress_message PPL 70

# spans along one edge that a layer's straps cover, widened by a clearance for the pin's route
proc strap_spans {layer origin last core_height} {
  set spans {}
  foreach strap_set [tile_strap_sets $core_height] {
    lassign $strap_set strap_layer width spacing pitch offset count
    if {$strap_layer ne $layer} {
      continue
    }
    set start [expr {$origin + $offset}]
    for {set index 0} {$start < $last && ($count == 0 || $index < $count)} {incr index} {
      lappend spans [list [expr {$start - 0.1}] [expr {$start + 2 * $width + $spacing + 0.1}]]
      set start [expr {$start + $pitch}]
    }
  }
  return $spans
}

proc on_track {layer_name position vertical} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set grid [$block findTrackGrid [[ord::get_db_tech] findLayer $layer_name]]
  set pattern [expr {$vertical ? [$grid getGridPatternX 0] : [$grid getGridPatternY 0]}]
  lassign $pattern origin count step
  set index [expr {round(($position * $dbu - $origin) / double($step))}]
  return [expr {double($origin + $index * $step) / $dbu}]
}

# names in order along the edge from the low end, taking the layers in turn; a pin whose spot
# a strap covers goes on the first layer
proc place_edge_pins {names edge low high layers blocked} {
  global die_width die_height
  set count [llength $names]
  set step [expr {($high - $low) / $count}]
  set vertical [expr {$edge ne "west"}]
  for {set index 0} {$index < $count} {incr index} {
    set position [expr {$low + ($index + 0.5) * $step}]
    set layer [lindex $layers [expr {$index % [llength $layers]}]]
    foreach span $blocked {
      if {$layer ne [lindex $layers 0] && $position > [lindex $span 0] && $position < [lindex $span 1]} {
        set layer [lindex $layers 0]
      }
    }
    set position [on_track $layer $position $vertical]
    switch $edge {
      south { set location [list $position 0] }
      north { set location [list $position $die_height] }
      west { set location [list 0 $position] }
    }
    set width [dict get {M3 0.018 M4 0.024 M5 0.024 M6 0.032} $layer]
    place_pin -pin_name [lindex $names $index] -layer $layer -location $location \
      -pin_size [expr {$vertical ? [list $width 0.216] : [list 0.216 $width]}] -force_to_die_boundary
  }
}

set m5_spans [strap_spans M5 $margin $die_width $core_height]

# spine: bit b of lanes 0 to 15 side by side, so each crossbar bit slice sits over its 16 pins
set spine {}
for {set bit 0} {$bit < 44} {incr bit} {
  for {set lane 0} {$lane < 16} {incr lane} {
    if {$bit < 32} {
      lappend spine "spine_data\[[expr {32 * $lane + $bit}]\]"
    } elseif {$bit < 37} {
      set marker [lindex {valid start end dec_valid dec_hit} [expr {$bit - 32}]]
      lappend spine "spine_$marker\[$lane\]"
    } else {
      lappend spine "spine_dec_group\[[expr {7 * $lane + $bit - 37}]\]"
    }
  }
}
set middle [expr {$die_width / 2}]
set clock_gap 0.6
place_edge_pins [lrange $spine 0 351] south $margin [expr {$middle - $clock_gap}] \
  [dict get $tile_pin_layers south] $m5_spans
place_edge_pins [lrange $spine 352 end] south [expr {$middle + $clock_gap}] \
  [expr {$die_width - $margin}] [dict get $tile_pin_layers south] $m5_spans
# the clock pin is one wire wide, since ASAP7 allows M5 no width between 0.024 and 0.12
# and the top's router finds no access to a pin that its wire does not fill
place_pin -pin_name core_clk -layer M5 -location [list [on_track M5 $middle 1] 0] \
  -pin_size {0.024 0.216} -force_to_die_boundary

# egress: each port's 36 pins over its own column
set column_width [expr {$core_width / 8}]
for {set port 0} {$port < 8} {incr port} {
  set names {}
  for {set bit 0} {$bit < 32} {incr bit} {
    lappend names "egr_data\[[expr {32 * $port + $bit}]\]"
  }
  foreach marker {valid start end error} {
    lappend names "egr_$marker\[$port\]"
  }
  set column [expr {$margin + $port * $column_width}]
  place_edge_pins $names north [expr {$column + 0.1 * $column_width}] \
    [expr {$column + 0.9 * $column_width}] [dict get $tile_pin_layers north] $m5_spans
}

# west edge: the register bus, with each scan chain's pair of ports at its band
set m6_spans [strap_spans M6 $margin $die_height $core_height]
set register_pins [list core_rst_n reg_valid reg_sel reg_write]
for {set bit 0} {$bit < 6} {incr bit} {
  lappend register_pins "reg_addr\[$bit\]"
}
foreach bus {reg_wdata reg_rdata} {
  for {set bit 0} {$bit < 32} {incr bit} {
    lappend register_pins "$bus\[$bit\]"
  }
}
lappend register_pins scan_en
set west $register_pins
for {set chain 15} {$chain >= 0} {incr chain -1} {
  set index [expr {round(($chain + 0.5) * [llength $register_pins] / 16.0)}]
  set west [linsert $west $index "scan_in\[$chain\]" "scan_out\[$chain\]"]
}
place_edge_pins $west west $margin [expr {$die_height - $margin}] [dict get $tile_pin_layers west] $m6_spans

# every signal port has a placed pin
set pin_layers {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set pins [$bterm getBPins]
  if {[llength $pins] == 0 || [[lindex $pins 0] getPlacementStatus] eq "NONE"} {
    error "port [$bterm getName] has no pin"
  }
  dict incr pin_layers [[[lindex [[lindex $pins 0] getBoxes] 0] getTechLayer] getName]
}
puts "floorplan: pins by layer $pin_layers"

# netlist clean-up
# synthesis buffers go, since placement and repair buffer by distance; constants get one tie
# cell per load
remove_buffers
foreach {cell port} {TIELOx1_ASAP7_75t_L L TIEHIx1_ASAP7_75t_L H} {
  set library [get_name [get_property [get_lib_cells $cell] library]]
  repair_tie_fanout -separation 0 $library/$cell/$port
}

write_db $build/2_floorplan.odb
