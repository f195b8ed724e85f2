# floorplan
# the 2:1 outline whose core held the netlist of RTL freeze at 62% (218 rows of 2,220 sites
# inside the margin); the placed utilization is checked against 62% within two points
set tile_utilization 0.62
set tile_die {122.04 61.02}
set tile_edge_margin 1.08
# west pins stay on M4, whose tracks fall on the same grid in the mirrored south tiles at the
# top; M6's 64 nm pitch does not
set tile_pin_layers {south {M3 M5} north {M3 M5} west {M4}}

# routing
# signals stay on M1 to M6 because the top's M8 mesh lands on the M7 supply pins
set tile_top_signal_layer M6
set tile_supply_pin_layer M7

# scan
set tile_scan_chains 16

# clock tree
set tile_clock_buffer BUFx12_ASAP7_75t_L
set tile_hold_margin 8

# global route
set tile_route_adjustment 0.25
