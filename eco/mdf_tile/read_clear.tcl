# Read-and-clear counters: each port's forwarded and cut clears follow every access of their
# register, read or write, where release 1.0 cleared on writes only. The clears are built anew
# from the request registers, and the old clear gates, with whatever drove only them, are
# removed.

# the inverted output of a request register, found by the register's name
proc register_output {name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    set plain [string map {\\ {}} [$inst getName]]
    if {$plain eq $name || [string first "${name}\$" $plain] == 0} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "read_clear: [llength $found] registers named $name"
  }
  set iterm [[lindex $found 0] findITerm QN]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    error "read_clear: register $name has no QN net"
  }
  return [$iterm getNet]
}

proc patch_gate {master name inputs output} {
  global patch_cells
  set inst [new_cell $master u_tile_regs/read_clear_gate_$name]
  foreach pin {A B C} net $inputs {
    if {$net ne ""} {
      connect $inst $pin $net
    }
  }
  connect $inst Y $output
  lappend patch_cells $inst
  return $output
}

proc patch_net {name} {
  return [new_net u_tile_regs/read_clear_$name]
}

# removes a gate and then every gate that drove only it, back to the registers
proc sweep {inst} {
  global removed_cells
  set inputs {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial] && [$iterm isInputSignal]} {
      lappend inputs $net
    }
  }
  lappend removed_cells [$inst getName]
  odb::dbInst_destroy $inst
  foreach net $inputs {
    if {[llength [$net getBTerms]] > 0} {
      continue
    }
    set loads 0
    set driver {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      } else {
        incr loads
      }
    }
    if {$loads > 0 || $driver eq {}} {
      continue
    }
    set master [$driver getMaster]
    if {[$master isSequential] || [$master getType] ne "CORE"} {
      continue
    }
    odb::dbNet_destroy $net
    sweep $driver
  }
}

# The old clears and the gates that drove only them are removed before the router reads the
# design, since the detailed router's pin access crashed on cells destroyed in an incremental
# route.
proc change_remove {} {
  set block [ord::get_db_block]
  foreach port {0 1 2 3 4 5 6 7} {
    foreach kind {forwarded cut} {
      set net [$block findNet "${kind}_clear\\\[$port\\\]"]
      if {$net eq "NULL"} {
        error "read_clear: no net ${kind}_clear\[$port\]"
      }
      set drivers {}
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          lappend drivers $iterm
        }
      }
      if {[llength $drivers] != 1} {
        error "read_clear: ${kind}_clear\[$port\] has [llength $drivers] drivers"
      }
      set old [[lindex $drivers 0] getInst]
      [lindex $drivers 0] disconnect
      sweep $old
    }
  }
}

proc change_add {} {
  set block [ord::get_db_block]
  set valid_n [register_output u_tile_regs/request_valid_q]
  set select_n [register_output u_tile_regs/request_sel_q]
  foreach bit {0 1 2 3 4 5} {
    set address_n($bit) [register_output u_tile_regs/request_addr_q\[$bit\]]
  }

  # decode
  set access [patch_gate NOR2x1_ASAP7_75t_L access [list $valid_n $select_n] [patch_net access]]
  foreach bit {0 3 4 5} {
    set address($bit) [patch_gate INVx1_ASAP7_75t_L address_$bit [list $address_n($bit)] [patch_net address_$bit]]
  }
  set forwarded_register [patch_gate NOR3x1_ASAP7_75t_L forwarded_register \
    [list $address_n(2) $address_n(1) $address(0)] [patch_net forwarded_register]]
  set cut_register [patch_gate NOR3x1_ASAP7_75t_L cut_register \
    [list $address_n(2) $address_n(1) $address_n(0)] [patch_net cut_register]]
  set forwarded_access [patch_gate AND2x2_ASAP7_75t_L forwarded_access \
    [list $access $forwarded_register] [patch_net forwarded_access]]
  set cut_access [patch_gate AND2x2_ASAP7_75t_L cut_access [list $access $cut_register] [patch_net cut_access]]

  # the clears, on the nets that the old ones drove
  foreach port {0 1 2 3 4 5 6 7} {
    set inputs {}
    foreach bit {5 4 3} {
      lappend inputs [expr {($port >> ($bit - 3)) & 1 ? $address_n($bit) : $address($bit)}]
    }
    set selected [patch_gate NOR3x1_ASAP7_75t_L port_$port $inputs [patch_net port_$port]]
    foreach kind {forwarded cut} {
      set net [$block findNet "${kind}_clear\\\[$port\\\]"]
      set access_net [expr {$kind eq "forwarded" ? $forwarded_access : $cut_access}]
      patch_gate AND2x2_ASAP7_75t_L ${kind}_clear_$port [list $access_net $selected] $net
    }
  }
}
