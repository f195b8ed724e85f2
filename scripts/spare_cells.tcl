# Spare cells are found by name (spare_<column>_<row>_<kind>, with its tie cell
# spare_<column>_<row>_<kind>_tie) and count only while wired as spares: every input on the net
# of the cell's own tie cell, that net reaching the cell alone, and every output open. Returns
# {cells problems}, where cells gives {master x y orient tie_net} of each spare cell and tie
# cell by name, x and y in database units.
proc spare_cells {block} {
  set groups {}
  foreach inst [$block getInsts] {
    if {[regexp {^spare_(\d+)_(\d+)_\w+$} [$inst getName] -> column row]} {
      dict lappend groups ${column}_$row $inst
    }
  }

  set cells {}
  set problems {}
  foreach group [lsort -dictionary [dict keys $groups]] {
    set members {}
    foreach inst [dict get $groups $group] {
      dict set members [$inst getName] $inst
    }
    set group_problems {}
    set group_cells {}
    dict for {name inst} $members {
      set master [[$inst getMaster] getName]
      set is_tie [expr {[[$inst getMaster] getType] eq "CORE_TIELOW"}]
      if {$is_tie} {
        if {![string match *_tie $name] || ![dict exists $members [string range $name 0 end-4]]} {
          lappend group_problems "tie cell $name belongs to no spare cell of group spare_$group"
        }
        continue
      }
      regexp {^spare_\d+_\d+_(\w+)$} $name -> kind
      if {$kind ne [lindex [split $master _] 0]} {
        lappend group_problems "$name is a $master"
        continue
      }
      if {![dict exists $members ${name}_tie]} {
        lappend group_problems "$name has no tie cell ${name}_tie"
        continue
      }
      set tie [dict get $members ${name}_tie]
      if {[[$tie getMaster] getType] ne "CORE_TIELOW"} {
        lappend group_problems "${name}_tie is a [[$tie getMaster] getName], no tie cell"
        continue
      }

      # the tie net
      set tie_net NULL
      foreach iterm [$tie getITerms] {
        if {[$iterm isOutputSignal]} {
          set tie_net [$iterm getNet]
        }
      }
      if {$tie_net eq "NULL"} {
        lappend group_problems "[$tie getName] drives no net"
        continue
      }
      set foreign {}
      foreach iterm [$tie_net getITerms] {
        if {[$iterm getInst] ne $inst && [$iterm getInst] ne $tie} {
          lappend foreign "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        }
      }
      foreach bterm [$tie_net getBTerms] {
        lappend foreign [$bterm getName]
      }
      if {[llength $foreign]} {
        lappend group_problems "tie net [$tie_net getName] of $name also reaches [lrange $foreign 0 2]"
        continue
      }

      # the cell and its tie cell
      set cell_problems {}
      foreach part [list $inst $tie] {
        if {![$part isPlaced]} {
          lappend cell_problems "[$part getName] is [$part getPlacementStatus]"
        }
        if {![$part isDoNotTouch]} {
          lappend cell_problems "[$part getName] is not marked do-not-touch"
        }
      }
      foreach iterm [$inst getITerms] {
        set pin "$name/[[$iterm getMTerm] getName]"
        set net [$iterm getNet]
        if {[$iterm isInputSignal] && $net ne $tie_net} {
          lappend cell_problems "$pin is on [expr {$net eq "NULL" ? "no net" : [$net getName]}], not on [$tie_net getName]"
        } elseif {[$iterm isOutputSignal] && $net ne "NULL"
                  && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
          lappend cell_problems "$pin drives [$net getName]"
        }
      }
      if {[llength $cell_problems]} {
        lappend group_problems {*}$cell_problems
        continue
      }
      foreach part [list $inst $tie] {
        dict set group_cells [$part getName] [list [[$part getMaster] getName] {*}[$part getLocation] \
          [$part getOrient] [$tie_net getName]]
      }
    }
    if {[llength $group_problems]} {
      lappend problems {*}$group_problems
      continue
    }
    set cells [dict merge $cells $group_cells]
  }
  return [list $cells $problems]
}
