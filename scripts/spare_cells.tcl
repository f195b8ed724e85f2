# Spare cells are found by name (spare_<column>_<row>_<kind>) and count only while their group
# is wired as spares: one tie cell whose net reaches the group alone, every other input on that
# net and every output open. Returns {cells problems}, where cells gives {master x y orient
# tie_net} of each spare cell by name, x and y in database units.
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
    set members [dict get $groups $group]
    set names {}
    set ties {}
    foreach inst $members {
      dict set names [$inst getName] 1
      if {[[$inst getMaster] getType] eq "CORE_TIELOW"} {
        lappend ties $inst
      }
    }
    if {[llength $ties] != 1} {
      lappend problems "group spare_$group has [llength $ties] tie cells, not 1"
      continue
    }

    # the tie net
    set tie [lindex $ties 0]
    set tie_net NULL
    foreach iterm [$tie getITerms] {
      if {[$iterm isOutputSignal]} {
        set tie_net [$iterm getNet]
      }
    }
    if {$tie_net eq "NULL"} {
      lappend problems "[$tie getName] drives no net"
      continue
    }
    set foreign {}
    foreach iterm [$tie_net getITerms] {
      if {![dict exists $names [[$iterm getInst] getName]]} {
        lappend foreign "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
      }
    }
    foreach bterm [$tie_net getBTerms] {
      lappend foreign [$bterm getName]
    }
    if {[llength $foreign]} {
      lappend problems "tie net [$tie_net getName] of group spare_$group also reaches [lrange $foreign 0 2]"
      continue
    }

    # every cell of the group
    set group_problems {}
    foreach inst $members {
      set name [$inst getName]
      set master [[$inst getMaster] getName]
      regexp {^spare_\d+_\d+_(\w+)$} $name -> kind
      if {$inst ne $tie && $kind ne [lindex [split $master _] 0]} {
        lappend group_problems "$name is a $master"
      }
      if {![$inst isPlaced]} {
        lappend group_problems "$name is [$inst getPlacementStatus]"
      }
      if {![$inst isDoNotTouch]} {
        lappend group_problems "$name is not marked do-not-touch"
      }
      if {$inst eq $tie} {
        continue
      }
      foreach iterm [$inst getITerms] {
        set pin "$name/[[$iterm getMTerm] getName]"
        set net [$iterm getNet]
        if {[$iterm isInputSignal] && $net ne $tie_net} {
          lappend group_problems "$pin is on [expr {$net eq "NULL" ? "no net" : [$net getName]}], not on [$tie_net getName]"
        } elseif {[$iterm isOutputSignal] && $net ne "NULL"
                  && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
          lappend group_problems "$pin drives [$net getName]"
        }
      }
    }
    if {[llength $group_problems]} {
      lappend problems {*}$group_problems
      continue
    }
    foreach inst $members {
      dict set cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] \
        [$inst getOrient] [$tie_net getName]]
    }
  }
  return [list $cells $problems]
}
