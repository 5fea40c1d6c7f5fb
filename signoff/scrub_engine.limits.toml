# Scrub engine sign-off limits, from the specification
kind = "block"
kit = "asap7"

# planned size of 80,000 cells, as a ceiling of twice that
cells = 160000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"

# array power estimates
[power.macro_mw]
fakeram_256x128 = 2.5
fakeram_256x64 = 1.5
fakeram7_256x32 = 1.0

# functional mode
[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 0.714
uncertainty_ns = [0.008, 0.020]

[[timing.clock]]
name = "clk_csr"
modes = ["func"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.150]

# scan shift
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.150]

# every port
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "lane_*"
modes = ["func"]
input_ns = [0.0, 0.290]
output_ns = [0.0, 0.320]

[[timing.port]]
name = "rpt_*"
modes = ["func"]
input_ns = [0.0, 0.390]
output_ns = [0.0, 0.390]

[[timing.port]]
name = "csr_*"
modes = ["func"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# one 64-byte beat per lane per cycle at 1.4 GHz (358 GB/s at four lanes)
[[goal]]
figure = "bench_lane_gbps"
min = 89.5

# die outline fixed at RTL freeze: 380.052 x 184.680 um, 63% starting utilization
[[goal]]
figure = "die_area_um2"
max = 70189
