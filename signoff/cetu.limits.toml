kind = "block"
kit = "ihp-sg13g2"
cells = 64000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

[[timing.clock]]
name = "clk_base"
modes = ["func"]
period_ns = 7.14
uncertainty_ns = [0.05, 0.2]

[[timing.clock]]
name = "pclk"
modes = ["func"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.2]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.2]

[[timing.port]]
name = "link*"
modes = ["func"]
input_ns = [0.0, 3.2]
output_ns = [0.0, 3.2]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "fpga_*"
modes = ["func"]
input_ns = [0.0, 2.9]
output_ns = [0.0, 2.9]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "apb_*"
modes = ["func"]
input_ns = [0.0, 8.0]
output_ns = [0.0, 8.0]
driver = "sg13g2_buf_4"
load_ff = 20

[[goal]]
figure = "bench_release_per_kcycle"
min = 1000

[[goal]]
figure = "bench_max_capture_latency_cycles"
max = 8

# power of the sustained workload at the typical corner: release 1.2 brought it from 72.3 to 49.8 mW with
# clock gating and a planned tree; the bound keeps that saving with about 4% of room
[[goal]]
figure = "power_mw"
max = 52

# outline fixed at RTL freeze: die 2535.84 x 1281.42 um, about 2:1 at 52% starting utilization
[[goal]]
figure = "die_area_um2"
min = 3240000
max = 3260000
