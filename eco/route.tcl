source $::env(ECO_SETTINGS)
source eco/procs.tcl
set reports $build/reports

read_db $::env(CHANGE_DB)
set_eco_layers
set list [open $::env(CHANGE_NETS)]
set nets [split [string trim [read $list]] \n]
close $list

# Routing obstructions where the router's check found a new wire too near a held one: the
# router keeps the held wiring's spacing but not its corner and end-of-line rules, so the nets
# routed again stay out of those places. They are removed before the database is written.
set obstructions {}
if {[info exists ::env(CHANGE_BLOCKS)] && [file exists $::env(CHANGE_BLOCKS)]} {
  set tech [[ord::get_db] getTech]
  set list [open $::env(CHANGE_BLOCKS)]
  foreach line [split [string trim [read $list]] \n] {
    if {$line eq ""} {
      continue
    }
    lassign $line layer x0 y0 x1 y1
    lappend obstructions [odb::dbObstruction_create [ord::get_db_block] [$tech findLayer $layer] $x0 $y0 $x1 $y1]
  }
  close $list
}
puts "route: [llength $obstructions] routing obstructions"
route_changed $nets $::env(CHANGE_LABEL) $reports
foreach obstruction $obstructions {
  odb::dbObstruction_destroy $obstruction
}
global_connect
set unrouted [unrouted_nets]
if {[llength $unrouted] > 0 || ![design_is_routed]} {
  error "route: [llength $unrouted] nets are left unrouted: [lrange $unrouted 0 19]"
}
write_db $::env(CHANGE_DB)
