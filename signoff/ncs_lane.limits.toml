# Hopeite-NCS lane partition: targets from the statement of work
kind = "block"
kit = "asap7"
cells = 44000

[limits]
ir_drop_pct = 1.0

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.176
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.035]

# Outline frozen from the base netlist at 51% utilization (136.03 x 109.62 um);
# the second stepping keeps it.
[[goal]]
figure = "die_area_um2"
min = 14800
max = 15000
