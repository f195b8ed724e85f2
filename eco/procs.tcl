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
