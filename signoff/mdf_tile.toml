include = "signoff/mdf_tile.limits.toml"
design = "designs/mdf_tile.json"

[files]
synth = "build/mdf_tile/1_synth.v"
odb = "build/mdf_tile/6_final.odb"
gds = "build/mdf_tile/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/mdf_tile.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mdf_tile.shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in and the chains stitched after synthesis"

# tile port budgets, derived in the specification (Timing budgets)
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 3

[[timing.port]]
name = ["spine_*"]
input_ns = [0.04, 0.51]

[[timing.port]]
name = ["reg_valid", "reg_sel", "reg_write", "reg_addr*", "reg_wdata*"]
input_ns = [0.05, 0.55]

[[timing.port]]
name = ["core_rst_n"]
input_ns = [0.04, 0.55]

[[timing.port]]
name = ["egr_*"]
# the egress budget derived in the specification (Timing budgets)
output_ns = [0.01, 0.5152]

[[timing.port]]
name = ["reg_rdata*"]
output_ns = [0.02, 0.50]

[[timing.port]]
name = ["scan_in*"]
modes = ["func"]
input_ns = [0.02, 0.3]

[[timing.port]]
name = ["scan_out*"]
modes = ["func"]
output_ns = [0.01, 0.3]

[[timing.port]]
name = ["scan_in*"]
modes = ["shift"]
input_ns = [0.02, 3.0]

[[timing.port]]
name = ["scan_out*"]
modes = ["shift"]
output_ns = [0.01, 3.0]

# The hub raises a tile's select only together with the request valid, and
# at the top a register write lands on an edge that the ports do not show, so
# this bench drives a lone tile's register bus and spine on its own pins.
[[extra_bench]]
top = "mdf_tile_bus_tb"
files = ["model/mdf_model.sv", "tb/mdf_tile_bus_test.sv", "tb/mdf_tile_bus_tb.sv"]
timescale = "1ns/1ps"
plusargs = ["+case=tile_bus_select_alone", "+case=enable_new_lane"]

# the power window is the workload run's power virus, as the testbench bounds it
[power]
from_ns = "virus_start_ns"
to_ns = "virus_end_ns"
