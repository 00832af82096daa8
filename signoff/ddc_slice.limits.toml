# Euphorbia-DDC slice: limits of the specification
kind = "block"
kit = "asap7"

# ceiling: twice the 80,000-cell estimate
cells = 160000

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# functional clock, 1.5 GHz
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.6667
uncertainty_ns = [0.008, 0.020]

# scan shift, 200 MHz
[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.020]

# captured image streams, north edge
[[timing.port]]
name = "s_cap*"
modes = ["func"]
input_ns = [0.0, 0.267]

# reference and configuration stream, west edge
[[timing.port]]
name = "s_ref_*"
modes = ["func"]
input_ns = [0.0, 0.333]

# flag stream, south edge
[[timing.port]]
name = "m_flag_*"
modes = ["func"]
output_ns = [0.0, 0.300]

# reset, status and scan ports in functional mode
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.333]
output_ns = [0.0, 0.300]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

# every port in scan shift, 40% of the shift period outside
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

# eight pixels a cycle, sustained over back-to-back rows
[[goal]]
figure = "bench_pixels_per_cycle"
min = 8.0

# cycles from reference beat (n, k) to the flag of beat (n-1, k), in every run
[[goal]]
figure = "bench_max_latency_cycles"
max = 14

# SRAMs at no less than the model: 7 x 4 + 7 x 1.5 + 2 x 3 mW
[[goal]]
figure = "macro_power_mw"
min = 44.5

# outline frozen with the RTL: 466.99 x 92.88 um die, 61% starting utilization
[[goal]]
figure = "die_area_um2"
max = 43375
