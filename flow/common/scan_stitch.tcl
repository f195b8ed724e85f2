# Chains are stitched by location after global placement. The scan cells are cut into one band
# per chain across the given axis, with equal counts, and each chain runs out along its band and
# back, so both of its ends sit at the low side of the band, where its ports are. Within a chain
# the cells of one clock come together, and a DLLx1 lockup latch, clocked by the launching cell's
# clock, is placed wherever a chain passes from one clock to another.
proc scan_cell_clock {inst} {
  set clocks [get_property [get_pins [$inst getName]/CLK] clocks]
  if {[llength $clocks] == 0} {
    return ""
  }
  return [get_name [lindex $clocks 0]]
}

# first stages of the project's synchronizers (mdf_sync, mdf_reset_sync)
proc is_first_stage {inst} {
  return [string match {*_sync.stage1*} [$inst getName]]
}

proc inst_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc connect_port {block port_name net} {
  set bterm [$block findBTerm $port_name]
  set old [$bterm getNet]
  if {$old ne "NULL"} {
    $bterm disconnect
  }

  # The tie cell that held the port low goes once nothing reads it, and so do
  # the buffers that synthesis may have put between it and the port, because
  # write_verilog would join their dangling net to the port again.
  while {$old ne "NULL" && [$old getBTermCount] == 0} {
    set loads {}
    set drivers {}
    foreach iterm [$old getITerms] {
      if {[$iterm isOutputSignal]} {
        lappend drivers [$iterm getInst]
      } else {
        lappend loads $iterm
      }
    }
    if {[llength $loads] > 0 || [llength $drivers] > 1} {
      break
    }
    set input "NULL"
    if {[llength $drivers] == 1} {
      set driver [lindex $drivers 0]
      set master [[$driver getMaster] getName]
      if {![string match TIE* $master] && ![string match BUF* $master]} {
        break
      }
      if {[string match BUF* $master]} {
        set input [[$driver findITerm A] getNet]
      }
      odb::dbInst_destroy $driver
    }
    odb::dbNet_destroy $old
    set old $input
  }
  $bterm connect $net
}

# chains: a list of {scan_in_port scan_out_port}; axis: y for chains that run east and west
proc stitch_scan_chains {chains axis} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set lockup_master [$db findMaster DLLx1_ASAP7_75t_L]

  set cells {}
  foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      lassign [inst_center $inst] x y
      if {$axis eq "y"} {
        lappend cells [list $inst $x $y]
      } else {
        lappend cells [list $inst $y $x]
      }
    }
  }
  set total [llength $cells]
  set count [llength $chains]
  set cells [lsort -integer -index 2 $cells]

  # ports in order along the band axis, so band k meets the k-th port pair
  set ordered {}
  foreach pair $chains {
    set pin [lindex [[$block findBTerm [lindex $pair 0]] getBPins] 0]
    set box [$pin getBBox]
    set position [expr {$axis eq "y" ? [$box yMin] : [$box xMin]}]
    lappend ordered [list $position {*}$pair]
  }
  set ordered [lsort -integer -index 0 $ordered]

  set start 0
  set lengths {}
  set lockups 0
  for {set chain 0} {$chain < $count} {incr chain} {
    set end [expr {($chain + 1) * $total / $count}]
    set band [lsort -integer -index 2 [lrange $cells $start [expr {$end - 1}]]]
    set start $end

    # out along the lower half, back along the upper half
    set half [expr {[llength $band] / 2}]
    set outward [lsort -integer -index 1 [lrange $band 0 [expr {$half - 1}]]]
    set inward [lsort -integer -decreasing -index 1 [lrange $band $half end]]
    set path {}
    foreach cell [concat $outward $inward] {
      set inst [lindex $cell 0]
      lappend path [list [scan_cell_clock $inst] $inst]
    }
    set path [lsort -index 0 $path]

    # A chain that ends on a synchronizer's first stage would put the scan-out
    # port behind a metastable flop, so the last cell of the same clock that is
    # no first stage is moved to the end.
    set last [expr {[llength $path] - 1}]
    if {[is_first_stage [lindex $path $last 1]]} {
      set clock [lindex $path $last 0]
      set swap $last
      while {$swap >= 0 && ([lindex $path $swap 0] ne $clock || [is_first_stage [lindex $path $swap 1]])} {
        incr swap -1
      }
      if {$swap < 0} {
        error "scan: chain $chain has no cell to end on other than a synchronizer's first stage"
      }
      set moved [lindex $path $swap]
      set path [linsert [lreplace $path $swap $swap] end $moved]
      puts "scan: chain $chain now ends on [[lindex $moved 1] getName]"
    }

    lassign [lindex $ordered $chain] position scan_in scan_out
    set bterm [$block findBTerm $scan_in]
    set net [$bterm getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block $scan_in]
      $bterm connect $net
    }
    set previous_clock ""
    foreach step $path {
      lassign $step clock inst
      if {$previous_clock ne "" && $clock ne $previous_clock} {
        set latch [odb::dbInst_create $block $lockup_master "scan_lockup_${chain}_$lockups"]
        [$latch findITerm D] connect $net
        [$latch findITerm CLK] connect $previous_clock_net
        set net [odb::dbNet_create $block "scan_lockup_${chain}_${lockups}_q"]
        [$latch findITerm Q] connect $net
        $latch setLocation {*}[inst_center $previous_inst]
        $latch setPlacementStatus PLACED
        incr lockups
      }
      [$inst findITerm SI] connect $net
      set net [[$inst findITerm QN] getNet]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "[$inst getName]_scan_qn"]
        [$inst findITerm QN] connect $net
      }
      set previous_clock $clock
      set previous_clock_net [[$inst findITerm CLK] getNet]
      set previous_inst $inst
    }
    connect_port $block $scan_out $net
    lappend lengths [llength $path]
  }

  set shortest [tcl::mathfunc::min {*}$lengths]
  set longest [tcl::mathfunc::max {*}$lengths]
  puts "scan: $total cells in $count chains of $shortest to $longest, $lockups lockup latches"
  return $lengths
}
