# The swap of targets_slvt_swap, then every SLVT cell renamed as a spare of a group of its own.
# Their wiring stays, so they must still count and the share must fail.
source tests/cases/targets_slvt_swap.tcl
set renamed 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {![counted_cell [$inst getMaster]] || ![string match *_ASAP7_75t_SL $master]} {
    continue
  }
  if {[$inst rename spare_${renamed}_9999_[lindex [split $master _] 0]]} {
    incr renamed
  }
}
puts "fault: $renamed SLVT cells renamed as spare cells"
