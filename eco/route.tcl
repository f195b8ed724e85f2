source $::env(ECO_SETTINGS)
source eco/procs.tcl
set reports $build/reports

read_db $::env(CHANGE_DB)
set_eco_layers
set list [open $::env(CHANGE_NETS)]
set nets [split [string trim [read $list]] \n]
close $list

route_changed $nets $::env(CHANGE_LABEL) $reports
global_connect
set unrouted [unrouted_nets]
if {[llength $unrouted] > 0 || ![design_is_routed]} {
  error "route: [llength $unrouted] nets are left unrouted: [lrange $unrouted 0 19]"
}
write_db $::env(CHANGE_DB)
