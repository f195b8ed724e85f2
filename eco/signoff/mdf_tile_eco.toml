include = "signoff/mdf_tile.limits.toml"
name = "mdf_tile-eco"
# release 1.1: the patched copy of the sources, and release 1.0's layout changed by ECO
design = "build/eco/source/designs/mdf_tile.json"

[files]
synth = "build/eco/mdf_tile/1_synth.v"
odb = "build/eco/mdf_tile/6_final.odb"
gds = "build/eco/mdf_tile/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/mdf_tile.func.sdc", "eco/mdf_tile/egress.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mdf_tile.shift.sdc", "eco/mdf_tile/egress.sdc"]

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

# the egress budget of release 1.1, derived in the specification (Timing budgets)
[[timing.port]]
name = ["egr_*"]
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

# The hub raises a tile's select only together with the request valid, so
# this bench drives a lone tile's register bus to take the two apart.
[[extra_bench]]
top = "mdf_tile_bus_tb"
files = ["build/eco/source/model/mdf_model.sv", "build/eco/source/tb/mdf_tile_bus_test.sv", "build/eco/source/tb/mdf_tile_bus_tb.sv"]
timescale = "1ns/1ps"
plusargs = ["+case=tile_bus_select_alone"]

# the power window is the workload run's power virus, as the testbench bounds it
[power]
from_ns = "virus_start_ns"
to_ns = "virus_end_ns"

# no released cell moves, and the ports, pins, outline and clock tree stay as released
[frozen]
start = "build/eco/mdf_tile/released.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
# the 17 gates of the old clears, which cleared the counters on writes only
except = ["u_tile_regs/_3077_", "u_tile_regs/_3078_", "u_tile_regs/_3089_", "u_tile_regs/_3090_", "u_tile_regs/_2968_", "u_tile_regs/_2983_", "u_tile_regs/_3006_", "u_tile_regs/_3010_", "u_tile_regs/_3024_", "u_tile_regs/_3025_", "u_tile_regs/_3047_", "u_tile_regs/_3048_", "u_tile_regs/_3062_", "u_tile_regs/_3063_", "u_tile_regs/_2982_", "u_tile_regs/_3072_", "u_tile_regs/_3073_"]
reason = "the read-and-clear change removes the gates that cleared the counters on writes only; new gates clear them on every access"
