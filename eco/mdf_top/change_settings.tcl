# the top's RTL is unchanged
set change_patch ""

# spare cells
# The kit has no two-input multiplexer, so AO22 with the group's inverter on the select stands
# for one. The flip-flop is the scan cell of the chains.
set spare_kinds {INVx1_ASAP7_75t_L BUFx2_ASAP7_75t_L NAND2x1_ASAP7_75t_L NOR2x1_ASAP7_75t_L
  AOI21x1_ASAP7_75t_L OAI21x1_ASAP7_75t_L XOR2x1_ASAP7_75t_L AO22x1_ASAP7_75t_L SDFHx1_ASAP7_75t_L}
set spare_tie TIELOx1_ASAP7_75t_L
set spare_tie_pin L
set spare_share 1.0
# start offsets of a group's cells, about five sites and two rows apart: each kind then starts
# at most 1.6 um from its group's centre, where wider offsets carried the kinds of the groups
# at the region's edges past the distance asked
set spare_spread_x 1.5
set spare_spread_y 0.54

# the strip between the two rows of tiles, across the core
set core [$block getCoreArea]
set middle [expr {([$core yMin] + [$core yMax]) / 2}]
set strip_bottom [$core yMin]
set strip_top [$core yMax]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK"} {
    continue
  }
  set box [$inst getBBox]
  if {[$box yMax] < $middle} {
    set strip_bottom [expr {max($strip_bottom, [$box yMax])}]
  } else {
    set strip_top [expr {min($strip_top, [$box yMin])}]
  }
}
set spare_region [list [expr {[$core xMin] / double($dbu)}] [expr {$strip_bottom / double($dbu)}] \
  [expr {[$core xMax] / double($dbu)}] [expr {$strip_top / double($dbu)}]]

# a new cell's search for free sites, about 5 um either way
set new_cell_reach_sites 100
set new_cell_reach_rows 20
# a spare cell's and its tie's search, about 2 um either way, so that the grid keeps its reach
set spare_reach_sites 40
set spare_reach_rows 8
