# write_timing_model writes a block's supply terminals as signal inputs, while the abstract has
# them as POWER and GROUND pins, so each becomes a pg_pin on the library's voltage map. A block
# whose database has no supply terminals (the top) gets the pg_pins added to its cell.
proc liberty_supply_pins {path} {
  set stream [open $path]
  set text [read $stream]
  close $stream

  if {![regexp {nom_voltage\s*:\s*([0-9.]+);} $text -> voltage]} {
    error "$path: no nom_voltage"
  }
  set map "  voltage_map (VDD, $voltage);\n  voltage_map (VSS, 0.0);\n"
  if {[regsub {(\n\s*voltage_unit\s*:[^\n]*\n)} $text "\\1$map" text] != 1} {
    error "$path: no voltage_unit line"
  }
  foreach {name type} {VDD primary_power VSS primary_ground} {
    set group "pg_pin(\"$name\") \{\n      voltage_name : $name;\n      pg_type : $type;\n    \}"
    if {![regexp "\n\\s*pin\\(\"$name\"\\)" $text]} {
      if {[regsub {(\n\s*cell\s*\(\s*"[^"]+"\s*\)\s*\{\n)} $text "\\1    $group\n" text] != 1} {
        error "$path: no cell to add supply pin $name to"
      }
      continue
    }
    set pattern "\n(\\s*)pin\\(\"$name\"\\)\\s*\\{\\s*direction\\s*:\\s*input;\\s*capacitance\\s*:\\s*\[0-9.\]+;\\s*\\}"
    set replacement "\n\\1pg_pin(\"$name\") \{\n\\1  voltage_name : $name;\n\\1  pg_type : $type;\n\\1\}"
    if {[regsub $pattern $text $replacement text] != 1} {
      error "$path: supply pin $name is not one plain input"
    }
  }

  set stream [open $path w]
  puts -nonewline $stream $text
  close $stream
}
