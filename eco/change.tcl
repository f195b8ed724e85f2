source $::env(ECO_SETTINGS)
source eco/procs.tcl
set reports $build/reports
file mkdir $reports $build/logs

read_db $build/released.odb
set_eco_layers
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
# A new cell's own M2 shapes keep this room from held M2 wires: along the track, two M2
# pitches for the end-of-line rules; across it, less than one track, so that a wire on the next
# track may pass.
set metal_room_x [expr {round(0.08 * $dbu)}]
set metal_room_y [expr {round(0.01 * $dbu)}]
# room (um) of a routing obstruction around a violation of a new wire against a held one,
# more than the M2 and M3 end-of-line and corner rules ask; and the most rounds of routing
# again after the first route
set change_block_room 0.05
set change_rounds 10
source $::env(CHANGE_SETTINGS)

# The router's own check finds violations in the released route too, which sign-off does not
# count, so only those that the change adds are judged.
set released_violations {}
foreach violation [check_routes $build/released.odb $reports/change_check_released.rpt] {
  dict set released_violations $violation 1
}

set cells_before [cell_snapshot]
set nets_before [net_snapshot]
set patch_cells {}
set removed_cells {}
if {$change_patch ne ""} {
  source $change_patch
  change_remove
}

proc new_cell {master name} {
  set block [ord::get_db_block]
  set cell [[ord::get_db] findMaster $master]
  if {$cell eq "NULL"} {
    error "change: no master $master"
  }
  set inst [odb::dbInst_create $block $cell $name]
  if {$inst eq "NULL"} {
    error "change: instance $name exists already"
  }
  return $inst
}

proc new_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  if {$net eq "NULL"} {
    error "change: net $name exists already"
  }
  return $net
}

proc connect {inst pin net} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "change: [[$inst getMaster] getName] has no pin $pin"
  }
  $iterm connect $net
}

# functional patch
if {$change_patch ne ""} {
  change_add
}

# New patch cells start at the centre of the pins that they reach on placed cells, found in
# three passes so that a chain of new cells moves towards its ends.
proc pin_centre {inst placed} {
  set x 0.0
  set y 0.0
  set count 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} {
      continue
    }
    foreach other [$net getITerms] {
      set cell [$other getInst]
      if {$cell eq $inst || ![dict exists $placed [$cell getName]]} {
        continue
      }
      lassign [$cell getLocation] cell_x cell_y
      set x [expr {$x + $cell_x}]
      set y [expr {$y + $cell_y}]
      incr count
    }
  }
  if {$count == 0} {
    return {}
  }
  return [list [expr {int($x / $count)}] [expr {int($y / $count)}]]
}

set placed {}
foreach inst [$block getInsts] {
  if {[$inst isPlaced]} {
    dict set placed [$inst getName] 1
  }
}
set targets {}
foreach pass {1 2 3} {
  foreach inst $patch_cells {
    set centre [pin_centre $inst $placed]
    if {$centre eq {}} {
      error "change: [$inst getName] reaches no placed cell"
    }
    $inst setLocation {*}$centre
    $inst setPlacementStatus PLACED
    dict set placed [$inst getName] 1
    dict set targets [$inst getName] $centre
  }
}
foreach inst $patch_cells {
  $inst setPlacementStatus NONE
}

# spare cells
# Groups of spare cells stand on a regular grid over the spare region. Each group has one cell
# of every kind, each with every input on a tie cell of its own and every output open. The
# cells of a group start apart on a small grid of their own, so that their pins and tie nets
# do not crowd one spot.
lassign $spare_region region_x0 region_y0 region_x1 region_y1
set region_width [expr {$region_x1 - $region_x0}]
set region_height [expr {$region_y1 - $region_y0}]
set tie_master [[ord::get_db] findMaster $spare_tie]
set group_area 0.0
foreach master $spare_kinds {
  set cell [[ord::get_db] findMaster $master]
  set group_area [expr {$group_area + ([$cell getWidth] + [$tie_master getWidth]) * [$cell getHeight] / double($dbu * $dbu)}]
}
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "CORE"} {
    set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  }
}
set groups [expr {int(ceil($spare_share / 100.0 * $cell_area / $group_area))}]
set rows [expr {max(1, int(round(sqrt($groups * $region_height / $region_width))))}]
set columns [expr {int(ceil($groups / double($rows)))}]
set pitch_x [expr {$region_width / $columns}]
set pitch_y [expr {$region_height / $rows}]
set reach [expr {hypot($pitch_x / 2.0, $pitch_y / 2.0)}]

set kinds_across [expr {int(ceil(sqrt([llength $spare_kinds])))}]
set spare_cells {}
for {set row 0} {$row < $rows} {incr row} {
  for {set column 0} {$column < $columns} {incr column} {
    set centre_x [expr {$region_x0 + ($column + 0.5) * $pitch_x}]
    set centre_y [expr {$region_y0 + ($row + 0.5) * $pitch_y}]
    set index 0
    foreach master $spare_kinds {
      set kind [lindex [split $master _] 0]
      set inst [new_cell $master spare_${column}_${row}_$kind]
      set tie [new_cell $spare_tie spare_${column}_${row}_${kind}_tie]
      set tie_net [new_net spare_${column}_${row}_${kind}_low]
      connect $tie $spare_tie_pin $tie_net
      foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getSigType] in {POWER GROUND}} {
          continue
        }
        if {[$mterm getIoType] eq "INPUT"} {
          $iterm connect $tie_net
        }
      }
      set offset_x [expr {($index % $kinds_across - ($kinds_across - 1) / 2.0) * $spare_spread_x}]
      set offset_y [expr {($index / $kinds_across - ($kinds_across - 1) / 2.0) * $spare_spread_y}]
      set x [expr {int(($centre_x + $offset_x) * $dbu)}]
      set y [expr {int(($centre_y + $offset_y) * $dbu)}]
      dict set targets [$inst getName] [list $x $y]
      lappend spare_cells $inst $tie
      incr index
    }
  }
}

# placement
# Each new cell takes free sites near its start where the held wires leave its pins reachable,
# and each tie cell the sites nearest its spare cell.
set new_cells [concat $patch_cells $spare_cells]
set new_names {}
foreach inst $new_cells {
  dict set new_names [$inst getName] 1
}
set changed_names {}
dict for {name pins} [net_snapshot] {
  if {![dict exists $nets_before $name] || [dict get $nets_before $name] ne $pins} {
    dict set changed_names $name 1
  }
}
site_map $changed_names $new_names
set cleared_nets {}
set covered_cells 0
foreach inst $new_cells {
  set name [$inst getName]
  if {[string match *_tie $name]} {
    set spare [$block findInst [string range $name 0 end-4]]
    lassign [$spare getLocation] x y
    set target [list [expr {$x + [[$spare getMaster] getWidth]}] $y]
  } else {
    set target [dict get $targets $name]
  }
  # a cell that finds no clear sites searches twice as far once
  if {[string match spare_* $name]} {
    set reach_sites $spare_reach_sites
    set reach_rows $spare_reach_rows
  } else {
    set reach_sites $new_cell_reach_sites
    set reach_rows $new_cell_reach_rows
  }
  set best [find_sites $inst {*}$target $reach_sites $reach_rows]
  # a cell with M2 of its own takes the nearest sites where it meets the fewest held nets
  if {$best eq {} || ([lindex $best 3] > 0 && [llength [master_metal [$inst getMaster]]] == 0)} {
    set wider [find_sites $inst {*}$target [expr {2 * $reach_sites}] [expr {2 * $reach_rows}]]
    if {$best eq {} || ($wider ne {} && [lindex $wider 3] < [lindex $best 3])} {
      set best $wider
    }
  }
  # a cell with no free sites within twice its reach searches further
  for {set factor 4} {$best eq {} && $factor <= 16} {set factor [expr {2 * $factor}]} {
    set best [find_sites $inst {*}$target [expr {$factor * $reach_sites}] [expr {$factor * $reach_rows}]]
  }
  if {$best eq {}} {
    error "change: no free sites for $name within sixteen times the reach"
  }
  if {[take_sites $inst $best] > 0} {
    incr covered_cells
  }
}
puts "change: [llength $new_cells] new cells placed, $covered_cells of them under held wires"
set placed_new [cell_snapshot]

# legalization
# Every cell of the released layout is locked, and the new cells stand on legal sites already,
# so the legalizer is only a check that may move a new cell.
# a site of room on each side of a new cell keeps the pin access of its released neighbours
foreach inst $new_cells {
  dpl::set_padding_inst $inst 1 1
}
set locked {}
foreach inst [$block getInsts] {
  if {[dict exists $cells_before [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement
global_connect
set shifted 0
dict for {name cell} [cell_snapshot] {
  if {[dict exists $placed_new $name] && [dict exists $new_names $name] && [dict get $placed_new $name] ne $cell} {
    incr shifted
  }
}
puts "change: the legalizer moved $shifted new cells"

# the released cells keep their masters and places
set moved {}
set cells_after [cell_snapshot]
dict for {name cell} $cells_before {
  if {[dict exists $cells_after $name] && [dict get $cells_after $name] ne $cell} {
    lappend moved $name
  }
}
if {[llength $moved] > 0} {
  error "change: [llength $moved] released cells moved: [lrange $moved 0 9]"
}

# routing of the changed nets
set nets_after [net_snapshot]
set changed {}
dict for {name pins} $nets_after {
  if {![dict exists $nets_before $name] || [dict get $nets_before $name] ne $pins} {
    lappend changed $name
  }
}
# held nets whose M2 a new cell's own M2 meets
set cleared {}
foreach name [dict keys $cleared_nets] {
  if {$name ni $changed} {
    lappend cleared $name
  }
}
set changed_pins [llength $changed]
lappend changed {*}$cleared
# Only the changed nets lose their wires and are routed, and every other routed net is held as
# it is: kept as an ordinary net without guides, or as special wiring if it has a non-default
# rule (route_changed). Each round routes in a session of its own, because a second global
# route in one session leaves the nets that it had held before without guides.
foreach inst $spare_cells {
  $inst setDoNotTouch 1
}
write_db $build/change_check.odb
proc route_round {nets label {blocks {}}} {
  global build reports
  set list [open $reports/change_nets_$label.txt w]
  puts $list [join $nets \n]
  close $list
  set list [open $reports/change_blocks_$label.txt w]
  foreach box $blocks {
    puts $list $box
  }
  close $list
  set log $build/logs/change_$label.log
  if {[catch {exec env CHANGE_DB=$build/change_check.odb CHANGE_NETS=$reports/change_nets_$label.txt \
      CHANGE_BLOCKS=$reports/change_blocks_$label.txt CHANGE_LABEL=$label \
      openroad -no_init -exit eco/route.tcl > $log 2>@1}]} {
    error "change: route $label failed, see $log"
  }
  puts "change: route $label, [llength $nets] nets, [llength $blocks] obstructions, see $log"
}
route_round $changed change
set last_round change

# The router keeps the special wiring's spacing but not its corner and end-of-line rules (E5),
# so the whole block is checked by the router after the route, and only violations that the released
# route lacks count. Where a violation names a routed net, that net is routed again in the next
# round with a routing obstruction over the place (the violation's box, widened by
# change_block_room on its layer), and every other net held; obstructions stay for the later
# rounds. Where the obstruction would cover a pin of a net to be routed on M1 or M2, from which
# the router reaches the cells' pins, or the violation names
# only held nets and cells (a new cell against a held wire), or names a net that has been routed
# again twice already, its held nets are routed again with the routed ones instead. At most
# change_rounds rounds.
set routed $changed
set neighbours {}
set blocks {}
set reroutes {}
for {set round 1} {1} {incr round} {
  set added {}
  foreach violation [check_routes $build/change_check.odb $reports/change_check_$round.rpt] {
    if {![dict exists $released_violations $violation]} {
      lappend added $violation
    }
  }
  set again {}
  set new_nets {}
  set new_blocks 0
  foreach violation $added {
    lassign $violation type names box
    set mine {}
    set others {}
    foreach name $names {
      set net [$block findNet $name]
      if {$net eq "NULL" || [$net isSpecial]} {
        continue
      }
      if {$name in $routed} {
        lappend mine $name
      } else {
        lappend others $name
      }
    }
    set obstruction {}
    if {[llength $mine] > 0} {
      if {![regexp {\(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer (\S+)} $box -> x0 y0 x1 y1 layer]} {
        error "change: violation box not understood: $box"
      }
      set obstruction [list $layer [expr {round(($x0 - $change_block_room) * $dbu)}] \
        [expr {round(($y0 - $change_block_room) * $dbu)}] [expr {round(($x1 + $change_block_room) * $dbu)}] \
        [expr {round(($y1 + $change_block_room) * $dbu)}]]
      # an obstruction on M1 or M2 over a pin of a net to be routed would bar the pin's access
      lassign $obstruction layer bx0 by0 bx1 by1
      foreach name [expr {$layer in {M1 M2} ? $mine : {}}] {
        foreach iterm [[$block findNet $name] getITerms] {
          set pin [$iterm getBBox]
          if {[$pin xMin] < $bx1 && [$pin xMax] > $bx0 && [$pin yMin] < $by1 && [$pin yMax] > $by0} {
            set obstruction {}
          }
        }
      }
    }
    # a net routed again twice already takes the held nets of its violation along, so that the
    # router sees both sides
    set chronic 0
    foreach name $mine {
      if {[dict_get_or $reroutes $name 0] >= 2} {
        set chronic 1
      }
    }
    if {$obstruction ne {} && !$chronic} {
      lappend blocks $obstruction
      incr new_blocks
      foreach name $mine {
        if {$name ni $again} {
          lappend again $name
        }
      }
    } else {
      # no obstruction: the held nets of the violation are routed again with the others
      foreach name $mine {
        if {$name ni $again} {
          lappend again $name
        }
      }
      foreach name $others {
        if {$name ni $again} {
          lappend again $name
          lappend new_nets $name
        }
      }
    }
  }
  puts "change: check $round finds [llength $added] violations that the change adds: [llength $again] nets to route again, $new_blocks new obstructions, [llength $new_nets] of the nets held until now"
  if {[llength $added] == 0 || $round > $change_rounds} {
    break
  }
  lappend neighbours {*}$new_nets
  lappend routed {*}$new_nets
  foreach name $again {
    dict incr reroutes $name
  }
  route_round $again round_$round $blocks
  set last_round round_$round
}
set route_violations [llength $added]

set drc 0
set drc_file [open $reports/change_drc_$last_round.rpt]
foreach line [split [read $drc_file] \n] {
  if {[string match "violation type:*" [string trim $line]]} {
    incr drc
  }
}
close $drc_file

# The router's own count reports end-of-line markers against the special wiring of the held
# nets with a non-default rule that the check of the real wiring does not find (trial E5: 6 on
# the top, beside two clock nets' tapered pin patches). The check of the whole block after the
# last round, against the released route, judges the route.
# The frozen repair, fill and view scripts read a routed database by its stage name. A route
# with violations is kept under another name for study, and the stage fails after its report.
set clean [expr {$route_violations == 0}]
file rename -force $build/change_check.odb [expr {$clean ? "$build/5_2_route.odb" : "$build/change_failed.odb"}]

# report
# the core less the hardened blocks in it
set core [$block getCoreArea]
set core_area [expr {([$core xMax] - [$core xMin]) * ([$core yMax] - [$core yMin]) / double($dbu * $dbu)}]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK"} {
    set box [$inst getBBox]
    set core_area [expr {$core_area - ([$box xMax] - [$box xMin]) * ([$box yMax] - [$box yMin]) / double($dbu * $dbu)}]
  }
}
set spare_area 0.0
foreach inst $spare_cells {
  set master [$inst getMaster]
  set spare_area [expr {$spare_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}
set final_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "CORE"} {
    set final_area [expr {$final_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  }
}
# the farthest point of the spare region from the nearest spare cell of each kind, on a 1 um grid
set kind_reach {}
foreach master $spare_kinds {
  set kind [lindex [split $master _] 0]
  set centres {}
  foreach inst $spare_cells {
    if {[string match *_$kind [$inst getName]]} {
      set box [$inst getBBox]
      lappend centres [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    }
  }
  set worst 0.0
  for {set x $region_x0} {$x <= $region_x1} {set x [expr {$x + 1.0}]} {
    for {set y $region_y0} {$y <= $region_y1} {set y [expr {$y + 1.0}]} {
      set nearest {}
      foreach {cx cy} $centres {
        set distance [expr {hypot($x - $cx, $y - $cy)}]
        if {$nearest eq {} || $distance < $nearest} {
          set nearest $distance
        }
      }
      set worst [expr {max($worst, $nearest)}]
    }
  }
  lappend kind_reach [format "%s %.1f" $kind $worst]
}

set report [open $reports/change.rpt w]
puts $report [format "patch cells added %d, removed %d" [llength $patch_cells] [llength $removed_cells]]
foreach name $removed_cells {
  puts $report "  removed $name"
}
puts $report [format "spare groups %d (%d columns, %d rows, pitch %.1f x %.1f um, every point within %.1f um)" \
  [expr {$rows * $columns}] $columns $rows $pitch_x $pitch_y $reach]
puts $report [format "spare cells %d, %.1f um2, %.2f%% of the released cell area %.1f um2" \
  [llength $spare_cells] $spare_area [expr {100.0 * $spare_area / $cell_area}] $cell_area]
puts $report "every point of the spare region within this distance (um) of each kind: [join $kind_reach {, }]"
puts $report [format "new cells placed under held wires %d, moved by the legalizer %d" $covered_cells $shifted]
puts $report [format "utilization of the core %.1f%% before, %.1f%% after" \
  [expr {100.0 * $cell_area / $core_area}] [expr {100.0 * $final_area / $core_area}]]
puts $report [format "released cells moved %d" [llength $moved]]
puts $report [format "nets routed again %d: %d changed, %d under a new cell's M2 and %d held nets beside them; every other net held" \
  [llength $routed] $changed_pins [llength $cleared] [llength $neighbours]]
foreach name $cleared {
  puts $report "  routed again under a new cell's M2: $name"
}
foreach name $neighbours {
  puts $report "  routed again beside a new wire: $name"
}
puts $report [format "route violations %d new by the check of the whole block (the router reported %d against the held wiring); the kit has no antenna rules" \
  $route_violations $drc]
close $report
puts [exec cat $reports/change.rpt]
if {!$clean} {
  error "change: the route has $route_violations new violations, see $reports/change_drc_$last_round.rpt and $reports/change_check_$round.rpt"
}

