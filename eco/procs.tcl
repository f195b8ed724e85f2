proc cell_snapshot {} {
  set cells {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  }
  return $cells
}

# every net's pins by name, with the master and location of each pin's cell
proc net_snapshot {} {
  set nets {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set pins {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend pins [list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] [$inst getLocation]]
    }
    foreach bterm [$net getBTerms] {
      lappend pins [$bterm getName]
    }
    dict set nets [$net getName] [lsort $pins]
  }
  return $nets
}

# Cells that kept their master and place are locked, except within radius (um) of a cell that
# is new or resized.
proc lock_unchanged {cells_before radius} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set reach [expr {int($radius * $dbu)}]
  set bin [expr {max($reach, $dbu)}]
  set changed {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $cells_before $name] || [lindex [dict get $cells_before $name] 0] ne [[$inst getMaster] getName]} {
      lassign [$inst getLocation] x y
      dict lappend changed [expr {$x / $bin}],[expr {$y / $bin}] [list $x $y]
    }
  }
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $cells_before $name]
        || [dict get $cells_before $name] ne [list [[$inst getMaster] getName] [$inst getLocation]]} {
      continue
    }
    lassign [$inst getLocation] x y
    set near 0
    foreach dx {-1 0 1} {
      foreach dy {-1 0 1} {
        set key [expr {$x / $bin + $dx}],[expr {$y / $bin + $dy}]
        if {![dict exists $changed $key]} {
          continue
        }
        foreach location [dict get $changed $key] {
          if {abs([lindex $location 0] - $x) <= $reach && abs([lindex $location 1] - $y) <= $reach} {
            set near 1
          }
        }
      }
    }
    if {!$near} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  return $locked
}

# a net with two or more pins and no wire is named before the stage stops
proc unrouted_nets {} {
  set names {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial] || [$net getWire] ne "NULL"} {
      continue
    }
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      lappend names [$net getName]
    }
  }
  return $names
}

# The detailed router reroutes the neighbours of the nets that it routes, and can stop on the
# pins of nets that it was not asked to route (DRT-1231). Every routed net outside the change is
# therefore held while the router runs: its wire is detached, and its shapes stand as special
# wires, which the router keeps as they are. Returns each held net with its wire and cell pins.
proc hold_routes {changed {only_rules 0}} {
  set block [ord::get_db_block]
  set skip {}
  foreach name $changed {
    dict set skip $name 1
  }
  set path_itr [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  set held {}
  foreach net [$block getNets] {
    set wire [$net getWire]
    if {[$net isSpecial] || $wire eq "NULL" || [dict exists $skip [$net getName]]} {
      continue
    }
    if {$only_rules && [$net getNonDefaultRule] eq "NULL"} {
      continue
    }
    set swire [odb::dbSWire_create $net ROUTED]
    $path_itr begin $wire
    while {[$path_itr getNextPath $path]} {
      while {[$path_itr getNextShape $path_shape]} {
        set shape [$path_shape cget -shape]
        if {[$shape isVia]} {
          lassign [$shape getViaXY] x y
          odb::dbSBox_create $swire [$shape getTechVia] $x $y NONE
        } else {
          odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] \
            [$shape xMax] [$shape yMax] NONE
        }
      }
    }
    # the router's patches (RECT in the DEF) are no part of any path
    foreach patch [wire_patches $wire] {
      lassign $patch layer x0 y0 x1 y1
      odb::dbSBox_create $swire $layer $x0 $y0 $x1 $y1 NONE
    }
    # The router writes an access point for every pin of a special net and crashes on one
    # that it did not route, so the held nets' cell pins are taken off for the route.
    set pins [$net getITerms]
    foreach iterm $pins {
      $iterm disconnect
    }
    $wire detach
    $net setSpecial
    lappend held [list $net $wire $pins]
  }
  return $held
}

# A wire's patches, the RECT shapes that the router adds for minimum area and enclosure, as
# {layer x0 y0 x1 y1}. The path iterator leaves them out. The decoder gives each patch's layer
# and point, and the wire's own codes give its offsets (opcode 14, then three operands), the
# n-th patch of the one being the n-th of the other.
proc wire_patches {wire} {
  set offsets {}
  set length [$wire length]
  for {set i 0} {$i < $length} {incr i} {
    if {([$wire getOpcode $i] & 0x1f) == 14} {
      lappend offsets [list [$wire getData $i] [$wire getData [expr {$i + 1}]] \
        [$wire getData [expr {$i + 2}]] [$wire getData [expr {$i + 3}]]]
      incr i 3
    }
  }
  if {[llength $offsets] == 0} {
    return {}
  }
  # one decoder serves every call: deleting one from Tcl corrupts the heap
  if {![info exists ::wire_decoder]} {
    set ::wire_decoder [odb::dbWireDecoder]
  }
  set decoder $::wire_decoder
  $decoder begin $wire
  set patches {}
  set x {}
  set y {}
  while {[set code [$decoder next]] != $::odb::dbWireDecoder_END_DECODE} {
    if {$code == $::odb::dbWireDecoder_POINT} {
      lassign [$decoder getPoint] x y
    } elseif {$code == $::odb::dbWireDecoder_POINT_EXT} {
      lassign [$decoder getPoint_ext] x y
    } elseif {$code == $::odb::dbWireDecoder_RECT} {
      if {[llength $patches] >= [llength $offsets] || $x eq {}} {
        error "wire_patches: patches of [[$wire getNet] getName] do not decode"
      }
      lassign [lindex $offsets [llength $patches]] dx0 dy0 dx1 dy1
      lappend patches [list [$decoder getLayer] [expr {$x + $dx0}] [expr {$y + $dy0}] \
        [expr {$x + $dx1}] [expr {$y + $dy1}]]
    }
  }
  if {[llength $patches] != [llength $offsets]} {
    error "wire_patches: [llength $offsets] patches in [[$wire getNet] getName], [llength $patches] decoded"
  }
  return $patches
}

# gives each held net its own wire back
proc release_routes {held} {
  foreach entry $held {
    lassign $entry net wire pins
    foreach swire [$net getSWires] {
      odb::dbSWire_destroy $swire
    }
    $net clearSpecial
    # a connection goes to the head of the net's list, so the original order is kept
    foreach iterm [lreverse $pins] {
      $iterm connect $net
    }
    $wire attach $net
  }
}

# New cells are placed where the wires of the released nets leave their pins reachable. Each
# row keeps its taken sites and, for every site, how many wire shapes of the held nets run over
# it on M2 and on M3. A new cell takes the free sites, with one free site on either side, that
# have the fewest such shapes over it within reach of its start, and the nearest of those. A
# cell with M2 shapes of its own (the flip-flop) takes no sites where they would meet held M2.
proc site_map {skip_nets skip_cells} {
  global site_rows site_width site_index
  set block [ord::get_db_block]
  # Rows cut around hardened blocks come in segments: each row height gets one row over the
  # whole span, in which only the segments' sites are free.
  set segments {}
  set first_x {}
  set last_x {}
  set site_width {}
  foreach row [$block getRows] {
    lassign [$row getOrigin] x y
    set site [$row getSite]
    if {$site_width eq {}} {
      set site_width [$site getWidth]
    } elseif {[$site getWidth] != $site_width} {
      error "site_map: rows of another site width"
    }
    set end [expr {$x + [$row getSiteCount] * $site_width}]
    set first_x [expr {$first_x eq {} ? $x : min($first_x, $x)}]
    set last_x [expr {$last_x eq {} ? $end : max($last_x, $end)}]
    dict lappend segments $y [list $x $end [$site getHeight] [$row getOrient]]
  }
  set sites [expr {($last_x - $first_x) / $site_width}]
  set site_rows {}
  foreach y [lsort -integer [dict keys $segments]] {
    lassign [lindex [dict get $segments $y] 0] x end height orient
    lappend site_rows [list $y $height $sites $orient]
  }
  set count [llength $site_rows]
  for {set r 0} {$r < $count} {incr r} {
    if {[lindex $site_rows $r 0] != [lindex $site_rows 0 0] + $r * [lindex $site_rows 0 1]} {
      error "site_map: rows are not evenly spaced"
    }
  }
  set site_index [dict create x0 $first_x count $count sites $sites]
  set r 0
  foreach y [lsort -integer [dict keys $segments]] {
    set ::row_metal($r) {}
    set ::site_taken($r) [lrepeat $sites 1]
    set ::site_wire($r) [lrepeat [expr {$sites + 1}] 0]
    foreach segment [dict get $segments $y] {
      lassign $segment x end
      for {set s [expr {($x - $first_x) / $site_width}]} {$s < ($end - $first_x) / $site_width} {incr s} {
        lset ::site_taken($r) $s 0
      }
    }
    incr r
  }

  # taken sites
  foreach inst [$block getInsts] {
    if {[dict exists $skip_cells [$inst getName]] || ![$inst isPlaced]} {
      continue
    }
    set box [$inst getBBox]
    foreach r [rows_of [$box yMin] [$box yMax]] {
      set from [expr {max(0, ([$box xMin] - $first_x) / $site_width)}]
      set to [expr {min($sites, ([$box xMax] - $first_x + $site_width - 1) / $site_width)}]
      for {set s $from} {$s < $to} {incr s} {
        lset ::site_taken($r) $s 1
      }
    }
  }

  # wires of the held nets, M3 at a quarter of M2's weight
  set path_itr [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  foreach net [$block getNets] {
    set wire [$net getWire]
    if {[$net isSpecial] || $wire eq "NULL" || [dict exists $skip_nets [$net getName]]} {
      continue
    }
    $path_itr begin $wire
    while {[$path_itr getNextPath $path]} {
      while {[$path_itr getNextShape $path_shape]} {
        set shape [$path_shape cget -shape]
        if {[$shape isVia]} {
          lassign [$shape getViaXY] x y
          foreach box [[$shape getTechVia] getBoxes] {
            if {[[$box getTechLayer] getName] eq "M2"} {
              row_metal_add [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
                [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}] [$net getName]
            }
          }
          continue
        }
        if {[[$shape getTechLayer] getName] eq "M2"} {
          row_metal_add [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] [$net getName]
        }
        set weight [dict_get_or {M2 4 M3 1} [[$shape getTechLayer] getName] ""]
        if {$weight eq ""} {
          continue
        }
        set from [expr {max(0, ([$shape xMin] - $first_x) / $site_width)}]
        set to [expr {min($sites, ([$shape xMax] - $first_x) / $site_width + 1)}]
        if {$to <= $from} {
          continue
        }
        foreach r [rows_of [$shape yMin] [$shape yMax]] {
          lset ::site_wire($r) $from [expr {[lindex $::site_wire($r) $from] + $weight}]
          lset ::site_wire($r) $to [expr {[lindex $::site_wire($r) $to] - $weight}]
        }
      }
    }
  }
  foreach net [$block getNets] {
    set wire [$net getWire]
    if {[$net isSpecial] || $wire eq "NULL" || [dict exists $skip_nets [$net getName]]} {
      continue
    }
    foreach patch [wire_patches $wire] {
      lassign $patch layer x0 y0 x1 y1
      if {[$layer getName] eq "M2"} {
        row_metal_add $x0 $y0 $x1 $y1 [$net getName]
      }
    }
  }
  for {set r 0} {$r < $count} {incr r} {
    set sum 0
    set prefix {0}
    foreach step [lrange $::site_wire($r) 0 end-1] {
      incr sum $step
      lappend prefix [expr {[lindex $prefix end] + $sum}]
    }
    set ::site_wire($r) $prefix
  }
}

# an M2 shape of a held net, kept with each row that it meets
proc row_metal_add {x0 y0 x1 y1 net} {
  foreach r [rows_of $y0 $y1] {
    lappend ::row_metal($r) [list $x0 $y0 $x1 $y1 $net]
  }
}

# A master's own M2 shapes (pins and obstructions) as {x0 y0 x1 y1} from its origin. The
# SDFH flip-flop has them on five of the row's M2 tracks over nearly its whole width; a held M2
# wire over one of them is a short that the router cannot mend, since it may not move the held
# wire, so such a net loses its wire and is routed again with the changed nets.
proc master_metal {master} {
  if {[info exists ::master_metal([$master getName])]} {
    return $::master_metal([$master getName])
  }
  set boxes [$master getObstructions]
  foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
      lappend boxes {*}[$mpin getGeometry]
    }
  }
  set shapes {}
  foreach box $boxes {
    set layer [$box getTechLayer]
    if {$layer ne "NULL" && [$layer getName] eq "M2"} {
      lappend shapes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  set ::master_metal([$master getName]) $shapes
  return $shapes
}

# The starting sites in row r at which a cell of the master's M2 shapes would come within
# metal_room_x / metal_room_y (database units) of a held M2 shape, as a dict from site index to
# the held nets concerned.
proc metal_conflicts {master r low high} {
  global site_rows site_width site_index
  set shapes [master_metal $master]
  set conflicts {}
  if {[llength $shapes] == 0} {
    return $conflicts
  }
  set x0 [dict get $site_index x0]
  lassign [lindex $site_rows $r] row_y height sites orient
  set cell_height [$master getHeight]
  set room_x $::metal_room_x
  set room_y $::metal_room_y
  set placed {}
  foreach shape $shapes {
    lassign $shape mx0 my0 mx1 my1
    if {$orient eq "MX"} {
      lassign [list [expr {$cell_height - $my1}] [expr {$cell_height - $my0}]] my0 my1
    }
    lappend placed [list $mx0 [expr {$row_y + $my0}] $mx1 [expr {$row_y + $my1}]]
  }
  set window_x0 [expr {$x0 + $low * $site_width - $room_x}]
  set window_x1 [expr {$x0 + ($high + 1) * $site_width + [$master getWidth] + $room_x}]
  foreach held $::row_metal($r) {
    lassign $held hx0 hy0 hx1 hy1 net
    if {$hx1 < $window_x0 || $hx0 > $window_x1} {
      continue
    }
    foreach shape $placed {
      lassign $shape mx0 my0 mx1 my1
      if {$hy0 >= $my1 + $room_y || $hy1 <= $my0 - $room_y} {
        continue
      }
      # x0 + s * width + mx0 - room < hx1 and x0 + s * width + mx1 + room > hx0
      set first [expr {int(floor(double($hx0 - $x0 - $mx1 - $room_x) / $site_width)) + 1}]
      set last [expr {int(ceil(double($hx1 - $x0 - $mx0 + $room_x) / $site_width)) - 1}]
      for {set s [expr {max($first, $low)}]} {$s <= min($last, $high)} {incr s} {
        if {![dict exists $conflicts $s $net]} {
          dict set conflicts $s $net 1
        }
      }
    }
  }
  return $conflicts
}

# What routing a held net again costs: one, and one more for every 5 um of its pins' span; a
# clock net a thousand, since its wires set the tree's skew. A
# long net routed again meets more held wiring along its way, each meeting a chance of a
# violation that the router does not see (trial E5, where two long top nets were routed again
# five times).
proc net_weight {name} {
  if {[info exists ::net_weights($name)]} {
    return $::net_weights($name)
  }
  set net [[ord::get_db_block] findNet $name]
  # a clock net is routed again only where nothing else is left
  if {[$net getSigType] eq "CLOCK"} {
    set ::net_weights($name) 1000.0
    return $::net_weights($name)
  }
  set boxes {}
  foreach iterm [$net getITerms] {
    lappend boxes [$iterm getBBox]
  }
  foreach bterm [$net getBTerms] {
    lappend boxes [$bterm getBBox]
  }
  set x0 {}
  foreach box $boxes {
    if {$x0 eq {}} {
      lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
    } else {
      set x0 [expr {min($x0, [$box xMin])}]
      set y0 [expr {min($y0, [$box yMin])}]
      set x1 [expr {max($x1, [$box xMax])}]
      set y1 [expr {max($y1, [$box yMax])}]
    }
  }
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set span [expr {$x0 eq {} ? 0.0 : (($x1 - $x0) + ($y1 - $y0)) / double($dbu)}]
  set ::net_weights($name) [expr {1.0 + $span / 5.0}]
  return $::net_weights($name)
}

# rows whose span meets y0..y1, the rows being evenly spaced
proc rows_of {y0 y1} {
  global site_rows
  lassign [lindex $site_rows 0] base height
  set first [expr {max(0, ($y0 - $base) / $height)}]
  set last [expr {min([llength $site_rows] - 1, ($y1 - 1 - $base) / $height)}]
  set found {}
  for {set r $first} {$r <= $last} {incr r} {
    lappend found $r
  }
  return $found
}

proc dict_get_or {dictionary key default} {
  if {[dict exists $dictionary $key]} {
    return [dict get $dictionary $key]
  }
  return $default
}

# The best free sites for inst near x y (database units), within reach_x sites and reach_y
# rows, as {cost row site wires nets}, where wires counts the wire shapes over them and nets
# are the held nets whose M2 the cell's own M2 would meet, the fewest of those first; empty if
# no sites are free.
proc find_sites {inst x y reach_x reach_y} {
  global site_rows site_width site_index
  set x0 [dict get $site_index x0]
  set count [dict get $site_index count]
  set sites [dict get $site_index sites]
  set width [expr {([[$inst getMaster] getWidth] + $site_width - 1) / $site_width}]
  set target_s [expr {($x - $x0) / $site_width}]
  set target_r 0
  set best_distance {}
  set r 0
  foreach row $site_rows {
    set distance [expr {abs([lindex $row 0] - $y)}]
    if {$best_distance eq {} || $distance < $best_distance} {
      set best_distance $distance
      set target_r $r
    }
    incr r
  }
  set best {}
  for {set r [expr {max(0, $target_r - $reach_y)}]} {$r <= min($count - 1, $target_r + $reach_y)} {incr r} {
    set taken $::site_taken($r)
    set wire $::site_wire($r)
    set row_cost [expr {abs($r - $target_r) * 5}]
    set low [expr {max(1, $target_s - $reach_x)}]
    set high [expr {min($sites - $width - 1, $target_s + $reach_x)}]
    set conflicts [metal_conflicts [$inst getMaster] $r $low $high]
    for {set s $low} {$s <= $high} {incr s} {
      if {[lsearch -exact [lrange $taken [expr {$s - 1}] [expr {$s + $width}]] 1] >= 0} {
        continue
      }
      set nets {}
      set weight 0.0
      if {[dict exists $conflicts $s]} {
        set nets [dict keys [dict get $conflicts $s]]
        foreach net $nets {
          set weight [expr {$weight + [net_weight $net]}]
        }
      }
      set covered [expr {[lindex $wire [expr {$s + $width}]] - [lindex $wire $s]}]
      set cost [expr {(round($weight * 1000) + $covered) * 1000 + $row_cost + abs($s - $target_s)}]
      if {$best eq {} || $cost < [lindex $best 0]} {
        set best [list $cost $r $s $covered $nets]
      }
    }
  }
  return $best
}

proc take_sites {inst best} {
  global site_rows site_width site_index
  set x0 [dict get $site_index x0]
  set width [expr {([[$inst getMaster] getWidth] + $site_width - 1) / $site_width}]
  lassign $best cost r s covered nets
  foreach net $nets {
    dict set ::cleared_nets $net 1
  }
  # the side sites too, since the legalizer pads every new cell by a site
  for {set k [expr {$s - 1}]} {$k <= $s + $width} {incr k} {
    lset ::site_taken($r) $k 1
  }
  $inst setOrient [lindex $site_rows $r 3]
  $inst setLocation [expr {$x0 + $s * $site_width}] [lindex $site_rows $r 0]
  $inst setPlacementStatus PLACED
  return $covered
}

# The router's own check of a whole database, as {type nets box} for each violation, nets named
# as in the database. It runs in a session of its own, because the check leaves the router's
# state behind and a later route in the same session then starts from it.
proc check_routes {database file} {
  set commands [list "source $::env(ECO_SETTINGS)" "read_db $database" set_eco_layers \
    {set die [[ord::get_db_block] getDieArea]} \
    "::drt::check_drc_cmd $file \[\$die xMin\] \[\$die yMin\] \[\$die xMax\] \[\$die yMax\] {}"]
  set log [file rootname $file].log
  file delete $file
  exec openroad -no_init -exit << [join $commands \n] > $log 2>@1
  if {![file exists $file]} {
    error "check_routes: no report from $database, see $log"
  }
  set violations {}
  set report [open $file]
  foreach line [split [read $report] \n] {
    set line [string trim $line]
    if {[string match "violation type:*" $line]} {
      set type [string trim [string range $line 15 end]]
      set nets {}
    } elseif {[string match "srcs:*" $line]} {
      foreach source [lrange [split $line] 1 end] {
        if {[string match net:* $source]} {
          lappend nets [string range $source 4 end]
        }
      }
      set nets [lsort $nets]
    } elseif {[string match "bbox*" $line]} {
      lappend violations [list $type $nets $line]
    }
  }
  close $report
  return $violations
}

# Only the changed nets lose their wires and are routed. Every other routed net keeps its wire
# as it is.
proc route_changed {changed label reports} {
  set block [ord::get_db_block]
  foreach name $changed {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  # the spare cells are dont_touch, which bars taking their pins off a held net
  set untouched {}
  foreach inst [$block getInsts] {
    if {[$inst isDoNotTouch]} {
      $inst setDoNotTouch 0
      lappend untouched $inst
    }
  }
  # Every other routed net keeps its wire as an ordinary net without guides, which the router
  # neither routes again nor moves but sees with all its rules (trial E5). A net with a
  # non-default rule is held as special wiring instead, since the router writes its wire back
  # without the TAPER marks at its pins.
  set held [hold_routes $changed 1]
  global_route -congestion_report_file $reports/change_congestion_$label.rpt
  # the global route gives guides to every net, which the detailed router would read
  set to_route {}
  foreach name $changed {
    dict set to_route $name 1
  }
  set kept 0
  foreach net [$block getNets] {
    if {![dict exists $to_route [$net getName]]} {
      $net clearGuides
      if {![$net isSpecial] && [$net getWire] ne "NULL"} {
        incr kept
      }
    }
  }
  puts "route: [llength $changed] nets to route, $kept kept without guides, [llength $held] held"
  # Against held wiring the router reached its last violations by its sixth iteration, and each
  # stubborn-tile iteration after that took three minutes on the tile without clearing one
  # (trial E5); the whole-block check after the round takes up what is left. The first two
  # iterations cover the whole block.
  set failed [catch {detailed_route -output_drc $reports/change_drc_$label.rpt -verbose 1 \
    -droute_end_iter 7} message]
  release_routes $held
  foreach inst $untouched {
    $inst setDoNotTouch 1
  }
  if {$failed} {
    puts $::errorInfo
    error "route: detailed route ($label) failed: $message"
  }
}
