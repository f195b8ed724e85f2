source flow/mdf_top/setup.tcl

# timing as in the top's own repair, with scan_en free
set eco_slow slow
set eco_fast fast
set eco_sdc constraints/mdf_top.func.sdc
set eco_free_ports {scan_en}

# margins
# Slew and capacitance are judged on extracted wires here. With a 5% margin two read data pins
# came out of the new route up to 7 ps over the limit (run S2), so the top keeps 15%. Hold
# repair may use the kit's delay cells, as in the top's own flow.
set eco_setup_margin 5
set eco_hold_margin 5
set eco_slew_margin 15
set eco_cap_margin 10
set eco_hold_cells {HB*xp67_ASAP7_75t_*}

proc set_eco_layers {} {
  set_wire_parasitics
  set_routing_layers -signal M2-M7 -clock M5-M7
  set_global_routing_layer_adjustment M2-M7 0.2
  set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4_*}
}
