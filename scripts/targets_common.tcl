source scripts/spare_cells.tcl

set level [expr {[info exists ::env(TARGETS_LEVEL)] ? $::env(TARGETS_LEVEL) : "tile"}]
set database [expr {[info exists ::env(TARGETS_DB)] ? $::env(TARGETS_DB) : "build/mdf_$level/6_final.odb"}]
set out_dir [expr {[info exists ::env(TARGETS_OUT)] ? $::env(TARGETS_OUT) : "build/checks"}]

set failures 0
proc verdict {passed item figure limit} {
  global failures
  puts "[expr {$passed ? "PASS" : "FAIL"}] $item $figure $limit"
  if {!$passed} {
    incr failures
  }
}

proc finish {} {
  global failures
  exit [expr {$failures ? 1 : 0}]
}

# items is a list of {name limit}; each fails with no figure when the database can't be read
proc open_database {items} {
  global database level
  if {$level ni {tile top}} {
    set reason "level '$level' is neither tile nor top"
  } elseif {![file isfile $database]} {
    set reason "$database: no such file"
  } elseif {[catch {read_db $database} message]} {
    set reason "$database: $message"
  } else {
    set reason ""
  }
  if {$reason ne ""} {
    puts "  $reason"
    foreach item $items {
      verdict 0 [lindex $item 0] none [lindex $item 1]
    }
    exit 1
  }

  # a deliberate fault from tests/cases, to see the checks fail
  if {[info exists ::env(TARGETS_FAULT)]} {
    source $::env(TARGETS_FAULT)
  }
  return [ord::get_db_block]
}

# standard cells of the level itself: no fill, decap, tap, end cap or macro
proc counted_cell {master} {
  if {[$master getType] ni {CORE CORE_TIEHIGH CORE_TIELOW CORE_ANTENNACELL}} {
    return 0
  }
  return [expr {![regexp {^(FILLER|DECAP|TAPCELL)} [$master getName]]}]
}
