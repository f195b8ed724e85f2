kind = "block"
kit = "asap7"
cells = 52000                  # twice the tile estimate of 26,000

[limits]
ir_drop_pct = 0.4              # tile share at the workload power (0.5% at 1.25 x)

[routing]
top_layer = "M6"
top_supply_layer = "M7"

[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 0.941
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# tile outline at RTL freeze: 122.04 x 61.02 um, the 2:1 rectangle whose core
# holds the frozen netlist at 62% utilization
[[goal]]
figure = "die_area_um2"
max = 7450
