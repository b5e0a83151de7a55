kind = "block"
kit = "asap7"
cells = 104000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# The 1.2 GHz grade: 30 cycles a 25 ns crossing, so that five slices carry what six carry at 1.0 GHz.
# The neighbours' port budgets stay in ps, as the specification gives them.
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.833
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[[timing.port]]
name = "trk_*"
modes = ["func"]
input_ns = [0.0, 0.4]

[[timing.port]]
name = "ft_in*"
modes = ["func"]
input_ns = [0.0, 0.4]

[[timing.port]]
name = "clu_*"
modes = ["func"]
input_ns = [0.0, 0.5]

[[timing.port]]
name = "cand_*"
modes = ["func"]
output_ns = [0.0, 0.45]

[[timing.port]]
name = "ft_out*"
modes = ["func"]
output_ns = [0.0, 0.5]

[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[goal]]
figure = "region_throughput"
value = "bench_region_interval_cycles * bench_link_columns"
max = 16

[[goal]]
figure = "bench_region_latency_cycles"
max = 64

[[goal]]
figure = "bench_feedthrough_cycles"
min = 3
max = 3

[[goal]]
figure = "macro_power_mw"
min = 22.4

# Outline frozen with the RTL: 206.01 x 128.79 um bounding box, 48% utilization over the L.
[[goal]]
figure = "die_area_um2"
min = 26531
max = 26533
