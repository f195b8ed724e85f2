source [file join [file dirname [info script]] spare_cells.tcl]
set_thread_count 2

set database $::env(SPARE_DB)
set list_file $::env(SPARE_LIST)
set run $::env(SPARE_RUN)

proc fail {message} {
  puts "FAIL handoff_spares: $message"
  exit 1
}

if {![regexp {^[\w.-]+$} $run]} {
  fail "run name '$run' must be one word"
}
if {![file isfile $database]} {
  fail "$database: no such file"
}
read_db $database
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

lassign [spare_cells $block] cells problems
if {[llength $problems]} {
  fail "[llength $problems] faults in the spare cells of $database: [join [lrange $problems 0 4] {; }]"
}
if {[dict size $cells] == 0} {
  fail "$database holds no spare cells"
}

# written beside and then renamed, so that a failed run leaves no partial list
file mkdir [file dirname $list_file]
set file [open $list_file.partial w]
puts $file "# spare cells of [$block getName] in $database, run $run: instance cell x_um y_um orient tie_net"
foreach name [lsort -dictionary [dict keys $cells]] {
  lassign [dict get $cells $name] master x y orient tie_net
  puts $file [format "%s %s %.4f %.4f %s %s" $name $master [expr {double($x) / $dbu}] \
    [expr {double($y) / $dbu}] $orient $tie_net]
}
close $file
file rename -force $list_file.partial $list_file
puts "handoff_spares: [dict size $cells] spare cells of [$block getName] written to $list_file"
