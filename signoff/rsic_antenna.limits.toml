kind = "block"
kit = "asap7"
# Planned size from trial synthesis: 81,000 cells per partition
cells = 162000

[limits]
ir_drop_pct = 0.5

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power]
macro_mw.fakeram_256x128 = 3.0

[[timing.clock]]
name = ["clk_core"]
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["clk_core"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# Register clock gating: workload power and cell area at TT
[[goal]]
figure = "power_mw"
max = 55.0

[[goal]]
figure = "cell_area_um2"
max = 12100

# Outline at 54% partition utilization of the recovered cell area
[[goal]]
figure = "die_area_um2"
max = 29100
