# every second LVT cell swapped for its SLVT twin, which brings the share above 50%. Cells
# marked do-not-touch (the spare cells) refuse a new master, so they are passed over.
set db [ord::get_db]
set swapped 0
set turn 0
foreach inst [[ord::get_db_block] getInsts] {
  set name [[$inst getMaster] getName]
  if {![counted_cell [$inst getMaster]] || ![string match *_ASAP7_75t_L $name] || [$inst isDoNotTouch]} {
    continue
  }
  set twin [$db findMaster [string range $name 0 end-1]SL]
  if {$twin ne "NULL" && [incr turn] % 2 == 0 && [$inst swapMaster $twin]} {
    incr swapped
  }
}
puts "fault: $swapped LVT cells swapped for SLVT"
