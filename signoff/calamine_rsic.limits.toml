kind = "block"
kit = "asap7"
# Planned size from trial synthesis: 30,000 cells in the spine
cells = 60000

[limits]
ir_drop_pct = 2.5

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[[timing.clock]]
name = ["clk_core"]
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["clk_reg"]
modes = ["func"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["clk_core", "clk_reg"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

[[timing.port]]
name = ["re_*"]
modes = ["func"]
input_ns = [0.0, 0.45]

[[timing.port]]
name = ["slot_*"]
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

[[timing.port]]
name = ["wb_*"]
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

[[timing.port]]
name = ["reg_*"]
modes = ["func"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

[[goal]]
figure = "bench_slot_cycles"
max = 71000

[[goal]]
figure = "bench_max_pass_cycles"
max = 2000

[[goal]]
figure = "bench_max_handoff_cycles"
max = 8

# Four recovered partitions and the spine, workload power at TT
[[goal]]
figure = "power_mw"
max = 235.0

# Outline from the recovered partitions at 54% utilization
[[goal]]
figure = "die_area_um2"
max = 134500
