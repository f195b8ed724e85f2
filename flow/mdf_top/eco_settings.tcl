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
# Hold from a top input into a tile's first scan flip-flop read 5.7 ps worse in flat timing
# than at the top over the tile's timing view (scan_in[17], -2.4 against -8.1 ps at FF, run S4),
# so the top repairs hold to 12 ps, and does so whenever its worst hold is under 6 ps. A
# repair to 5 ps came out of the new route at -0.4 ps (run S5).
set eco_setup_margin 5
set eco_hold_margin 12
set eco_hold_trigger 6
set eco_slew_margin 15
set eco_cap_margin 10
# Loads over the limit less 25%, the margin of the top's own repair on global-route wires, get
# a buffer after the repair. At 15% one load came out of the new route at 354.7 ps (run S8).
set eco_slow_load_margin 25
set eco_hold_cells {HB*xp67_ASAP7_75t_*}

proc set_eco_layers {} {
  set_wire_parasitics
  set_routing_layers -signal M2-M7 -clock M5-M7
  set_global_routing_layer_adjustment M2-M7 0.2
  set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4_*}
}
