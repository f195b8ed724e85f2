source flow/mdf_top/setup.tcl
read_db $build/5_4_hold.odb

# fill
# every row is filled, decaps first, and each Vt has its own fillers because
# the implant of a filler must match its neighbours
set fill_cells {}
foreach vt {L SL} {
  foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fill_cells ${cell}_ASAP7_75t_$vt
  }
}
filler_placement $fill_cells
check_placement
global_connect

# final database, netlist and the DEF that the GDS is streamed from
write_db $build/6_final.odb
write_def $build/6_final.def
write_verilog $build/6_final.v
