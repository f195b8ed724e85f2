# egress
# max: the top's 330 ps output delay, its egress path of about 60 ps and the 125.2 ps by which T5 may be
# clocked after the top's reference at ss (an insertion limit of 620 ps against a reference of 494.8 ps).
set_output_delay {*}[at_mean_arrival core_clk] -max 515.2 \
  [get_ports {egr_data[*] egr_valid[*] egr_start[*] egr_end[*] egr_error[*]}]
