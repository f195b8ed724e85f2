source flow/mdf_top/setup.tcl
source flow/common/scan_swap.tcl
read_libraries_lef
read_verilog $build/1_synth.v
link_design mdf_top
set block [ord::get_db_block]

# scan flip-flops go in first, so that the region and the placement see
# their size. The common swap stops at the first tile, which it takes for a
# flip-flop with no scan twin, once it has swapped every flip-flop of the top.
if {[catch {replace_scan_flops scan_en} message] && ![string match {*(mdf_tile) has no scan replacement} $message]} {
  error $message
}
foreach inst [$block getInsts] {
  if {[string match DFF* [[$inst getMaster] getName]]} {
    error "floorplan: [$inst getName] was not replaced by a scan flip-flop"
  }
}

set dbu [$block getDbUnitsPerMicron]
set tile_master [[ord::get_db] findMaster mdf_tile]
set tile_width [expr {double([$tile_master getWidth]) / $dbu}]
set tile_height [expr {double([$tile_master getHeight]) / $dbu}]
set row_height 0.27
set halo 2.16
puts [format "floorplan: tile %.3f x %.3f um" $tile_width $tile_height]

proc round_up {value step} {
  return [expr {ceil($value / $step - 1e-6) * $step}]
}

# tile pins by function, counted on the first tile
set tiles [lmap inst [$block getInsts] {
  expr {[$inst getMaster] eq $tile_master ? $inst : [continue]}
}]
if {[llength $tiles] != 8} {
  error "floorplan: expected 8 tiles, found [llength $tiles]"
}
set pin_count [dict create spine 0 request 0 select 0 read 0 egress 0 west 0]
foreach mterm [$tile_master getMTerms] {
  if {[$mterm getSigType] in {POWER GROUND}} {
    continue
  }
  switch -glob [$mterm getName] {
    spine_* { dict incr pin_count spine }
    egr_* { dict incr pin_count egress }
    reg_rdata* { dict incr pin_count read }
    reg_sel { dict incr pin_count select }
    reg_* { dict incr pin_count request }
  }
  if {[[$mterm getBBox] xMin] < $halo * $dbu} {
    dict incr pin_count west
  }
}

# strip height
# every spine bit runs from S2 at the west end past all four tile columns,
# and the register request from the hub at the east end to the channel west
# of the first column. The read data is OR-combined in the strip, so one
# 32-bit bus crosses a column; point to point it would be 32 for every tile
# west of it. The clock trunk, the reset and scan_en add three.
set m4_per_um [expr {1 / 0.048}]
set m6_per_um [expr {1 / 0.064}]
lassign $grid_m6 m6_width - m6_pitch
set m6_strap_share [expr {2 * ($m6_width + 0.064) / $m6_pitch}]
set tracks_per_um [expr {$m4_per_um + $m6_per_um * (1 - $m6_strap_share)}]
set track_use 0.6
set worst 0
puts "floorplan: strip column, east-west wires (read data combined / point to point)"
for {set column 0} {$column < 4} {incr column} {
  set tiles_west [expr {2 * ($column + 1)}]
  set fixed [expr {[dict get $pin_count spine] + [dict get $pin_count request] + 3}]
  set combined [expr {$fixed + $tiles_west * [dict get $pin_count select] + [dict get $pin_count read]}]
  set separate [expr {$fixed + $tiles_west * ([dict get $pin_count select] + [dict get $pin_count read])}]
  puts [format "floorplan:   column %d  %4d / %4d" $column $combined $separate]
  set worst [expr {max($worst, $combined)}]
}
set strip_height [round_up [expr {$worst / ($tracks_per_um * $track_use)}] [expr {2 * $row_height}]]
puts [format "floorplan: M4 %.1f and M6 %.1f tracks per um, %.1f%% of M6 under straps" \
  $m4_per_um $m6_per_um [expr {100 * $m6_strap_share}]]
puts [format "floorplan: worst crossing %d wires at %.0f%% of the tracks needs a strip of %.2f um" \
  $worst [expr {100 * $track_use}] $strip_height]
puts [format "floorplan: strip %.2f um gives %d M4 and %d M6 tracks per column" $strip_height \
  [expr {int($strip_height * $m4_per_um)}] [expr {int($strip_height * $m6_per_um * (1 - $m6_strap_share))}]]

# channels and margins
# a channel carries the register bus, reset and scan of the tile to its east
# on M3, M5 and M7, between the row halos of its two tiles
set vertical_per_um [expr {1 / 0.036 + 1 / 0.048 + 1 / 0.064}]
set channel [round_up [expr {2 * $halo + [dict get $pin_count west] / ($vertical_per_um * $track_use)}] 1.08]
if {$channel > 10} {
  error "floorplan: a channel of $channel um is over the specification's 10 um"
}
puts [format "floorplan: %d west-edge tile pins need %.2f um channels" [dict get $pin_count west] $channel]

# the north and south margins hold the egress port buffers. The core stops
# short of the die edge on every side, so that no strap or rail via reaches
# the edge pins.
set edge_gap_x 1.08
set edge_gap_y 0.54
set egress_per_tile [dict get $pin_count egress]
set buffer_width [expr {double([[[ord::get_db] findMaster BUFx4_ASAP7_75t_L] getWidth]) / $dbu}]
set buffer_rows [expr {max(4, int(ceil($egress_per_tile * $buffer_width / (0.5 * $tile_width))))}]
set margin [expr {$edge_gap_y + $buffer_rows * $row_height + $halo}]
puts [format "floorplan: %d egress buffers a tile need %d rows, margin %.2f um" \
  $egress_per_tile $buffer_rows $margin]

# die
set tile_pitch [round_up [expr {$tile_width + $channel}] 0.432]
set die_width [round_up [expr {$channel + 3 * $tile_pitch + $tile_width + $channel}] 0.432]
set south_row [round_up $margin $row_height]
set strip_low [expr {$south_row + [round_up $tile_height $row_height]}]
set strip_high [expr {$strip_low + $strip_height}]
set north_row $strip_high
set die_height [round_up [expr {$north_row + $tile_height + $margin}] [expr {2 * $row_height}]]
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $edge_gap_x $edge_gap_y [expr {$die_width - $edge_gap_x}] [expr {$die_height - $edge_gap_y}]]
source $platform/openRoad/make_tracks.tcl
puts [format "floorplan: die %.3f x %.3f um, strip %.3f to %.3f um" $die_width $die_height $strip_low $strip_high]

# tiles
# north row R0 and south row MX, so that every spine edge faces the strip
# and every egress edge the die edge; tile t sits in column t mod 4. Each
# tile moves up to one track period from its planned corner, to where the
# most of its pins lie on the top's tracks. M4 and M6 tracks are offset so
# that a mirrored tile never has pins on both on track.
proc track_grid {layer_name vertical} {
  global block
  set grid [$block findTrackGrid [[ord::get_db_tech] findLayer $layer_name]]
  return [expr {$vertical ? [$grid getGridPatternX 0] : [$grid getGridPatternY 0]}]
}

set pin_centers {x {} y {}}
foreach mterm [$tile_master getMTerms] {
  if {[$mterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach mpin [$mterm getMPins] {
    foreach shape [$mpin getGeometry] {
      set layer [$shape getTechLayer]
      if {[$layer getType] ne "ROUTING"} {
        continue
      }
      if {[$layer getDirection] eq "VERTICAL"} {
        dict lappend pin_centers x [list [$layer getName] [expr {([$shape xMin] + [$shape xMax]) / 2}]]
      } else {
        dict lappend pin_centers y [list [$layer getName] [expr {([$shape yMin] + [$shape yMax]) / 2}]]
      }
    }
  }
}
dict set pin_centers x [lsort -unique [dict get $pin_centers x]]
dict set pin_centers y [lsort -unique [dict get $pin_centers y]]

# corner in dbu from start on; mirror is the master's extent on a mirrored
# axis, else 0
proc best_offset {start axis mirror} {
  global pin_centers
  set best_count -1
  for {set candidate $start} {$candidate < $start + 192} {incr candidate} {
    set count 0
    foreach pin [dict get $pin_centers $axis] {
      lassign $pin layer center
      lassign [track_grid $layer [expr {$axis eq "x"}]] origin - step
      set position [expr {$mirror ? $candidate + $mirror - $center : $candidate + $center}]
      if {($position - $origin) % $step == 0} {
        incr count
      }
    }
    if {$count > $best_count} {
      set best_count $count
      set best $candidate
    }
  }
  return [list $best [expr {[llength [dict get $pin_centers $axis]] - $best_count}]]
}

foreach inst $tiles {
  regexp {g_tile\\?\[(\d+)} [$inst getName] -> index
  set column [expr {$index % 4}]
  set north [expr {$index < 4}]
  set planned_x [expr {round(($channel + $column * $tile_pitch) * $dbu)}]
  set planned_y [expr {round(($north ? $north_row : $south_row) * $dbu)}]
  lassign [best_offset $planned_x x 0] x off_x
  lassign [best_offset $planned_y y [expr {$north ? 0 : [$tile_master getHeight]}]] y off_y
  place_macro -macro_name [$inst getName] -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
    -orientation [expr {$north ? "R0" : "MX"}] -exact
  $inst setPlacementStatus FIRM
  if {$off_x + $off_y > 0} {
    puts "floorplan: [$inst getName] has [expr {$off_x + $off_y}] pin positions off the top's tracks"
  }
}

cut_rows -halo_width_x $halo -halo_width_y $halo
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L

# pins
suppress_message PPL 70

proc on_track {layer_name position vertical} {
  global dbu
  lassign [track_grid $layer_name $vertical] origin - step
  set index [expr {round(($position * $dbu - $origin) / double($step))}]
  return [expr {double($origin + $index * $step) / $dbu}]
}

proc place_edge_pin {name edge position layer} {
  global die_width die_height
  set vertical [expr {$edge in {north south}}]
  set position [on_track $layer $position $vertical]
  switch $edge {
    south { set location [list $position 0] }
    north { set location [list $position $die_height] }
    west { set location [list 0 $position] }
    east { set location [list $die_width $position] }
  }
  set width [dict get {M3 0.018 M4 0.024 M5 0.024 M6 0.032} $layer]
  place_pin -pin_name $name -layer $layer -location $location \
    -pin_size [expr {$vertical ? [list $width 0.216] : [list 0.216 $width]}] -force_to_die_boundary
}

# names spread evenly over an edge span, alternating between two layers
proc place_edge_pins {names edge low high layers} {
  set step [expr {($high - $low) / [llength $names]}]
  set index 0
  foreach name $names {
    place_edge_pin $name $edge [expr {$low + ($index + 0.5) * $step}] [lindex $layers [expr {$index % 2}]]
    incr index
  }
}

# west end of the strip: source lanes from south to north, each top scan
# chain's ports at its band, and the clock, reset and scan enable in the middle
set west_pins {}
for {set lane 0} {$lane < 16} {incr lane} {
  for {set bit 0} {$bit < 32} {incr bit} {
    lappend west_pins "src_data\[[expr {32 * $lane + $bit}]\]"
  }
  foreach marker {valid start end} {
    lappend west_pins "src_$marker\[$lane\]"
  }
  if {$lane % 2 == 1} {
    set chain [expr {$lane / 2}]
    lappend west_pins "scan_in\[$chain\]" "scan_out\[$chain\]"
  }
  if {$lane == 7} {
    lappend west_pins core_rst_n core_clk scan_en
  }
}
place_edge_pins $west_pins west [expr {$strip_low + $halo}] [expr {$strip_high - $halo}] {M4 M6}

# east end of the strip: the AHB-Lite port with its clock and reset
set east_pins [list hclk hresetn]
foreach bterm [lsort -dictionary [lmap bterm [$block getBTerms] {$bterm getName}]] {
  if {[string match ahb_* $bterm]} {
    lappend east_pins $bterm
  }
}
place_edge_pins $east_pins east [expr {$strip_low + $halo}] [expr {$strip_high - $halo}] {M4 M6}

# egress ports straight in front of the tile pins that drive them
set egress_placed 0
foreach bterm [$block getBTerms] {
  if {![string match egr_* [$bterm getName]]} {
    continue
  }
  foreach iterm [[$bterm getNet] getITerms] {
    if {[[$iterm getInst] getMaster] ne $tile_master} {
      continue
    }
    set box [$iterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set layer [[lindex [[lindex [[$iterm getMTerm] getMPins] 0] getGeometry] 0] getTechLayer]
    set edge [expr {[[$iterm getInst] getOrient] eq "R0" ? "north" : "south"}]
    place_edge_pin [$bterm getName] $edge $x [$layer getName]
    incr egress_placed
  }
}
puts "floorplan: $egress_placed egress pins in front of their tiles"

# each tile's scan ports on the nearest die edge, over its west channel
foreach inst $tiles {
  regexp {g_tile\\?\[(\d+)} [$inst getName] -> index
  set names {}
  for {set chain 0} {$chain < 16} {incr chain} {
    set port [expr {8 + 16 * $index + $chain}]
    lappend names "scan_in\[$port\]" "scan_out\[$port\]"
  }
  set west [expr {double([[$inst getBBox] xMin]) / $dbu}]
  set edge [expr {$index < 4 ? "north" : "south"}]
  place_edge_pins $names $edge [expr {$west - $channel + 0.3}] [expr {$west - 0.3}] {M5 M3}
}

set unplaced [lmap bterm [$block getBTerms] {
  expr {[llength [$bterm getBPins]] == 0 ? [$bterm getName] : [continue]}
}]
if {[llength $unplaced] > 0} {
  error "floorplan: [llength $unplaced] pins not placed: [lrange $unplaced 0 9]"
}

# east logic
# the AHB slave, bridge and hub go in a region at the east end of the strip,
# because the placer draws them to the middle, where the register bus meets
# all eight tiles. Only registers keep their unit's name after synthesis, so
# the region takes the units' registers and the logic in their fan-in, but
# not the logic fed by the tiles' read data, which OR-combines it along the
# strip, nor the window base copies, which belong beside the parsers. S1, the
# parsers and S2 need no region: the source lanes hold S1 at the west end
# and the others follow it, and a region there packed the logic so tightly
# that the global route detoured the spine.
set east_registers {}
set capture_registers {}
foreach cell [get_cells {u_ahb_slave.* u_bridge.* u_hub.*}] {
  set name [get_full_name $cell]
  if {[string match {u_hub.tile_rdata_q*} $name]} {
    lappend capture_registers [sta::sta_to_db_inst $cell]
  } elseif {![string match {u_hub.window_*_copy*} $name]} {
    lappend east_registers $cell
  }
}
set tile_fed {}
set tile_outputs [get_pins -of_objects [get_cells -filter "ref_name == mdf_tile" *] -filter "direction == output"]
foreach cell [get_fanout -from $tile_outputs -flat -only_cells] {
  dict set tile_fed [get_full_name $cell] 1
}
set east_members [lmap cell $east_registers {sta::sta_to_db_inst $cell}]
foreach cell [get_fanin -to [get_pins -of_objects $east_registers -filter "name == D"] -flat -only_cells] {
  set inst [sta::sta_to_db_inst $cell]
  if {$inst eq "NULL" || [[$inst getMaster] isBlock] || [[$inst getMaster] isSequential]
      || [dict exists $tile_fed [get_full_name $cell]]} {
    continue
  }
  lappend east_members $inst
}

set east_area 0.0
foreach inst $east_members {
  set master [$inst getMaster]
  set east_area [expr {$east_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
set region_low [expr {$strip_low + $halo}]
set region_high [expr {$strip_high - $halo}]
# at 30% density and at least two channels long, to leave room for the
# AHB and register bus wires
set east_length [expr {max($east_area / (0.3 * ($region_high - $region_low)), 2 * $channel)}]
set east_high [expr {$die_width - $edge_gap_x}]
set east_low [expr {$east_high - $east_length}]
set region [odb::dbRegion_create $block east_logic]
odb::dbBox_create $region [expr {round($east_low * $dbu)}] [expr {round($region_low * $dbu)}] \
  [expr {round($east_high * $dbu)}] [expr {round($region_high * $dbu)}]
set group [odb::dbGroup_create $region east_logic]
foreach inst $east_members {
  $group addInst $inst
}
puts [format "floorplan: east logic region %.1f to %.1f um, %d registers and %d other cells, %.1f um2" \
  $east_low $east_high [llength $east_registers] [expr {[llength $east_members] - [llength $east_registers]}] $east_area]

# read data capture
# The hub's read data registers take the OR of all eight tiles, and from the
# east end the west column's read data missed setup by 37 ps (run S1). In the
# middle of the strip each column is at most two column pitches away, and the
# registered word then has a whole cycle to reach the hub's answer mux. The
# region lies just east of the middle, so that all of them join one clock
# zone (the third column's).
if {[llength $capture_registers] != 32} {
  error "floorplan: expected 32 read data registers in the hub, found [llength $capture_registers]"
}
set capture_low [expr {$die_width / 2 + $halo}]
set capture_high [expr {$capture_low + 2 * $channel}]
set region [odb::dbRegion_create $block read_capture]
odb::dbBox_create $region [expr {round($capture_low * $dbu)}] [expr {round($region_low * $dbu)}] \
  [expr {round($capture_high * $dbu)}] [expr {round($region_high * $dbu)}]
set group [odb::dbGroup_create $region read_capture]
foreach inst $capture_registers {
  $group addInst $inst
}
puts [format "floorplan: read capture region %.1f to %.1f um, %d registers" \
  $capture_low $capture_high [llength $capture_registers]]

write_db $build/2_floorplan.odb
