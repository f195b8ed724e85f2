level,figure,value
mdf_tile,placed_cells,34389
mdf_tile,registers,4594
mdf_tile,cell_area_um2,4504.08276
mdf_tile,utilisation_pct,64.19414827671709
mdf_tile,wire_length_um,161281.473
mdf_tile,vias,375837
mdf_tile,setup_slack_func_SS_ns,0.098335
mdf_tile,hold_slack_func_FF_ns,0.004451
mdf_tile,setup_slack_shift_SS_ns,6.82257
mdf_tile,hold_slack_shift_FF_ns,0.004451
mdf_tile,clock_latency_ns,0.19433229299085764
mdf_tile,clock_skew_ns,0.015386999999999984
mdf_tile,power_mw,16.021788352559852
mdf_tile,leakage_power_mw,0.10101135550230622
mdf_tile,ir_drop_pct,0.1895714285714239
mdf_tile,router_violations,0
mdf_tile,drc_violations,0
mdf_top,placed_cells,19300
mdf_top,registers,2092
mdf_top,cell_area_um2,2740.9671
mdf_top,utilisation_pct,71.48626863242596
mdf_top,wire_length_um,646482.975
mdf_top,vias,249056
mdf_top,setup_slack_func_SS_ns,0.062613
mdf_top,hold_slack_func_FF_ns,0.002466
mdf_top,setup_slack_shift_SS_ns,3.956108
mdf_top,hold_slack_shift_FF_ns,0.002466
mdf_top,clock_latency_ns,0.4947901456953642
mdf_top,clock_skew_ns,0.07775399999999999
mdf_top,power_mw,151.77418912054955
mdf_top,leakage_power_mw,0.051596653175792206
mdf_top,ir_drop_pct,0.4527142857142858
mdf_top,router_violations,0
mdf_top,drc_violations,0
