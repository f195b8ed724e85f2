source scripts/targets_common.tcl

set limit 32.0
set item slvt_share_$level
set block [open_database [list [list $item <=$limit%]]]

# Spare cells serve no function until a change wires them in, so they are counted apart. A
# cell that only bears a spare's name is counted with the rest.
lassign [spare_cells $block] spares spare_problems
set counts {SL 0 L 0 other 0}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![counted_cell $master] || [dict exists $spares [$inst getName]]} {
    continue
  }
  if {[regexp {_ASAP7_75t_(SL|L)$} [$master getName] -> flavour]} {
    dict incr counts $flavour
  } else {
    dict incr counts other
    puts "  [$inst getName]: master [$master getName] is neither SLVT nor LVT"
  }
}

set total [expr {[dict get $counts SL] + [dict get $counts L] + [dict get $counts other]}]
puts "  $level: [dict get $counts SL] SLVT, [dict get $counts L] LVT, [dict get $counts other] other of $total cells,\
  [dict size $spares] spare cells apart"
if {[llength $spare_problems]} {
  puts "  counted with the rest, as not wired as spares: [join [lrange $spare_problems 0 4] {; }]"
}
if {$total == 0} {
  verdict 0 $item none <=$limit%
  finish
}
set share [expr {100.0 * [dict get $counts SL] / $total}]
verdict [expr {$share <= $limit && [dict get $counts other] == 0}] $item [format %.1f%% $share] <=$limit%
finish
