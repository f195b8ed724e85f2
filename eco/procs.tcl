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
proc hold_routes {changed} {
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
# have the fewest such shapes over it within reach of its start, and the nearest of those.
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
          continue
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
# rows, as {cost row site wires}, where wires counts the wire shapes over them.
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
    for {set s $low} {$s <= $high} {incr s} {
      if {[lsearch -exact [lrange $taken [expr {$s - 1}] [expr {$s + $width}]] 1] >= 0} {
        continue
      }
      set covered [expr {[lindex $wire [expr {$s + $width}]] - [lindex $wire $s]}]
      set cost [expr {$covered * 1000 + $row_cost + abs($s - $target_s)}]
      if {$best eq {} || $cost < [lindex $best 0]} {
        set best [list $cost $r $s $covered]
      }
    }
  }
  if {$best eq {}} {
    error "find_sites: no free sites for [$inst getName] within reach"
  }
  return $best
}

proc take_sites {inst best} {
  global site_rows site_width site_index
  set x0 [dict get $site_index x0]
  set width [expr {([[$inst getMaster] getWidth] + $site_width - 1) / $site_width}]
  lassign $best cost r s covered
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

# Only the changed nets lose their wires and are routed. Every other routed net is held as it
# is.
proc route_changed {changed label reports} {
  set block [ord::get_db_block]
  foreach name $changed {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  set held [hold_routes $changed]
  puts "route: [llength $changed] nets to route, [llength $held] held"
  global_route -congestion_report_file $reports/change_congestion_$label.rpt
  # the global route gives guides to the held nets too, which the detailed router would read
  foreach entry $held {
    [lindex $entry 0] clearGuides
  }
  set failed [catch {detailed_route -output_drc $reports/change_drc_$label.rpt -verbose 1} message]
  release_routes $held
  if {$failed} {
    puts $::errorInfo
    error "route: detailed route ($label) failed: $message"
  }
}
