# clock zones of the top: the top's registers are clocked from the tile column
# nearest to them, through a delay that brings them to the tiles' flip-flops

# the routed tile's mean insertion at SS, from its extracted views
set tile_insertion 195.2
set clock_buffer BUFx12_ASAP7_75t_L
# The trunk's buffers are SLVT. Its long wires left the T5 and S1 insertion at
# FF within 1 ps of the 400 ps limit with LVT buffers (run S6), and SLVT takes
# about 20 ps at FF and 50 ps at SS off both, since the tiles' pins and the
# zone roots share the whole trunk.
set trunk_buffer BUFx12_ASAP7_75t_SL

# tile columns and the zone boundaries midway between them
proc find_columns {} {
  global column_x west_branch centre east_branch
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set column_x {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [[$inst findITerm core_clk] getBBox]
      lappend column_x [expr {double([$box xMin] + [$box xMax]) / 2 / $dbu}]
    }
  }
  set column_x [lsort -real -unique $column_x]
  if {[llength $column_x] != 4} {
    error "clock: expected four tile columns, found [llength $column_x]"
  }
  set west_branch [expr {([lindex $column_x 0] + [lindex $column_x 1]) / 2}]
  set east_branch [expr {([lindex $column_x 2] + [lindex $column_x 3]) / 2}]
  set centre [expr {($west_branch + $east_branch) / 2}]
}

proc zone_of {x} {
  global west_branch centre east_branch
  return [expr {$x < $west_branch ? 0 : $x < $centre ? 1 : $x < $east_branch ? 2 : 3}]
}

# how much later the tiles' flip-flops are than each zone's registers, at SS
proc measure_zones {label parasitics} {
  global reports tile_insertion
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  estimate_parasitics -$parasitics
  set times {}
  dict for {pin corners} [dict get [::clock_arrival::latencies [::clock_arrival::macros]] core_clk] {
    set inst [sta::sta_to_db_inst [$pin instance]]
    set zone [zone_of [expr {double([lindex [$inst getLocation] 0]) / $dbu}]]
    dict lappend times $zone [expr {[dict get $corners slow] * 1e12}]
  }
  set pins {}
  foreach pin [get_pins -hierarchical g_tile*/core_clk] {
    set corners [dict get [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise] core_clk]
    lappend pins [expr {[dict get $corners slow] * 1e12}]
  }
  set tiles [expr {[tcl::mathop::+ {*}$pins] / [llength $pins] + $tile_insertion}]
  set out [open $reports/clock_balance.txt a]
  puts $out [format "%-14s tile pins %6.1f to %6.1f ps, tile flip-flops %6.1f ps" $label \
    [tcl::mathfunc::min {*}$pins] [tcl::mathfunc::max {*}$pins] $tiles]
  set late {}
  foreach zone {0 1 2 3} {
    set values [dict get $times $zone]
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    puts $out [format "%-14s   zone %d registers %6.1f to %6.1f ps, mean %6.1f ps" "" $zone \
      [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] $mean]
    lappend late [expr {$tiles - $mean}]
  }
  close $out
  return $late
}

proc zone_delays {zone} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match clk_zone_${zone}_delay_* [$inst getName]]} {
      lappend found $inst
    }
  }
  return $found
}

# one more buffer in series after the zone's root, beside it
proc add_zone_delay {zone} {
  global clock_buffer
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set root [$block findInst clk_zone_$zone]
  set net [[$root findITerm Y] getNet]
  set count [llength [zone_delays $zone]]
  set name clk_zone_${zone}_delay_$count
  lassign [$root getLocation] x y
  insert_buffer -net [$net getName] -buffer_cell $clock_buffer -buffer_name $name -net_name ${name}_out \
    -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu + 1.08 * ($count + 1)}]]
}

proc remove_zone_delay {zone} {
  set delays [zone_delays $zone]
  if {[llength $delays] == 0} {
    return 0
  }
  remove_buffers [list [[lindex $delays end] getName]]
  return 1
}

# Each zone gets or loses delay buffers, one at a time, until its registers'
# mean is within half a buffer of the tiles' flip-flops. With incremental
# set, every change is routed globally before it is measured.
proc balance_zones {stage parasitics incremental} {
  set steps {20.0 20.0 20.0 20.0}
  set late [measure_zones $stage $parasitics]
  for {set round 1} {$round <= 20} {incr round} {
    set changes {}
    foreach zone {0 1 2 3} {
      set step [lindex $steps $zone]
      if {[lindex $late $zone] > $step / 2} {
        lappend changes $zone add
      } elseif {[lindex $late $zone] < -$step / 2 && [llength [zone_delays $zone]] > 0} {
        lappend changes $zone remove
      }
    }
    if {![llength $changes]} {
      break
    }
    if {$incremental} {
      global_route -start_incremental
    }
    foreach {zone change} $changes {
      ${change}_zone_delay $zone
    }
    detailed_placement
    if {$incremental} {
      global_route -end_incremental
    }
    set before $late
    set late [measure_zones "$stage $round" $parasitics]
    foreach {zone change} $changes {
      set moved [expr {abs([lindex $before $zone] - [lindex $late $zone])}]
      if {$moved > 1.0} {
        lset steps $zone $moved
      }
    }
  }
  puts "clock: $stage, tiles later than the zones by [lmap value $late {format %.1f $value}] ps"
}
