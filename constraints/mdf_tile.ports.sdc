# budgets count from the mean clock arrival at the tile's registers
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]

# spine
# S2 at the top launches with T1 because the top clocks this pin early by the tile's insertion.
# max: S2 clock-to-output at ss (about 75 ps) plus up to 430 ps of repeated strip wire to the far tiles.
# min: S2 clock-to-output at ff (about 30 ps) plus the short wire into the nearest tile.
set spine [get_ports {spine_data[*] spine_valid[*] spine_start[*] spine_end[*] spine_dec_valid[*] spine_dec_hit[*] spine_dec_group[*]}]
set_input_delay {*}$outside -max 510 $spine
set_input_delay {*}$outside -min 40 $spine

# egress
# max: the top's 330 ps output delay, its egress path of about 60 ps and the 125.2 ps by which T5 may be
# clocked after the top's reference at ss (an insertion limit of 620 ps against a reference of 494.8 ps),
# as the specification derives it (Timing budgets).
# min: the top holds its pin to 0 ps, and its port buffer and wire add at least 10 ps at ff.
set egress [get_ports {egr_data[*] egr_valid[*] egr_start[*] egr_end[*] egr_error[*]}]
set_output_delay {*}$outside -max 515.2 $egress
set_output_delay {*}$outside -min 10 $egress

# register bus
# the hub at the east end of the strip launches and captures from registers, and the far tile sits
# about 480 um west of it with another 50 um up its west channel.
# request max: hub clock-to-output at ss plus about 460 ps of repeated wire.
# request min: hub clock-to-output at ff plus the wire to the nearest tile's channel (over 100 um).
set request [get_ports {reg_valid reg_sel reg_write reg_addr[*] reg_wdata[*]}]
set_input_delay {*}$outside -max 550 $request
set_input_delay {*}$outside -min 50 $request

# read data max: the same wire, the or-combining gates in the strip (about 25 ps) and the hub's setup.
# read data min: the hub's hold less the shortest wire at ff.
set read_data [get_ports {reg_rdata[*]}]
set_output_delay {*}$outside -max 500 $read_data
set_output_delay {*}$outside -min 20 $read_data

# reset
# core_rst_n comes from a register of the top's reset synchronizer at the west end, so the far tile
# sees it after a strip's length of repeated wire, like the register bus.
set_input_delay {*}$outside -max 550 [get_ports core_rst_n]
set_input_delay {*}$outside -min 40 [get_ports core_rst_n]
