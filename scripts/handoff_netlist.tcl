set_thread_count 2
read_db $::env(HANDOFF_DB)

# The top's supplies enter through its bumps, which the database holds as special wires with no
# pin, so its supply ports are added here. The tile's are its M7 pins.
set block [ord::get_db_block]
foreach {rail kind} {VDD POWER VSS GROUND} {
  if {[$block findBTerm $rail] ne "NULL"} {
    continue
  }
  set net [$block findNet $rail]
  if {$net eq "NULL"} {
    error "handoff_netlist: no $rail net"
  }
  set port [odb::dbBTerm_create $net $rail]
  $port setSigType $kind
  $port setIoType INOUT
  puts "handoff_netlist: port $rail added on the $rail net"
}
write_verilog -include_pwr_gnd $::env(HANDOFF_NETLIST)
