# DPD actuator block: limits from the specification

kind = "block"
kit  = "asap7"

# Planned size about 50,000 placed cells (about 59,000 at four branches,
# the smallest accepted build); the ceiling is twice the first estimate
cells = 100000

[limits]
ir_drop_pct = 2

[routing]
top_layer = "M7"

# Macro power for static IR drop
[power]
macro_mw.fakeram_256x64    = 2.5
macro_mw.fakeregfile_64x64 = 3.0

# Clocks in functional mode
[[timing.clock]]
name           = "clk_f"
modes          = ["func"]
period_ns      = 0.904224
uncertainty_ns = [0.010, 0.027]

[[timing.clock]]
name           = "clk_h"
modes          = ["func"]
period_ns      = 1.808449
uncertainty_ns = [0.010, 0.054]

[[timing.clock]]
name           = "clk_q"
modes          = ["func"]
period_ns      = 3.616898
uncertainty_ns = [0.010, 0.108]

[[timing.clock]]
name           = "aclk"
modes          = ["func"]
period_ns      = 1.808449
uncertainty_ns = [0.010, 0.054]

# Clock in scan shift mode
[[timing.clock]]
name           = "scan_clk"
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.010, 0.300]

# West: sample stream from crest-factor reduction, on clk_f
[[timing.port]]
name     = "din*"
modes    = ["func"]
input_ns = [0.040, 0.320]
against  = "mean"

[[timing.port]]
name     = "sync_in"
modes    = ["func"]
input_ns = [0.040, 0.320]
against  = "mean"

# East: sample stream to the DAC framer, on clk_f
[[timing.port]]
name      = "dout*"
modes     = ["func"]
output_ns = [-0.020, 0.450]
against   = "mean"

[[timing.port]]
name      = "sync_out"
modes     = ["func"]
output_ns = [-0.020, 0.450]
against   = "mean"

# North: AXI4-Lite on aclk
[[timing.port]]
name      = "s_axi_*"
modes     = ["func"]
input_ns  = [0.0, 0.810]
output_ns = [0.0, 0.810]
against   = "mean"

# Throughput of the sustained workload, in output samples per microsecond
[[goal]]
figure = "bench_throughput_msps"
min    = 1105.92

# Pin-to-pin latency in clk_f cycles, the same in every bench run
[[goal]]
figure = "bench_max_latency_cycles"
max    = 96

[[goal]]
figure = "latency_spread_cycles"
value  = "bench_max_latency_cycles - bench_min_latency_cycles"
max    = 0

# Outline fixed at RTL freeze: the 2:1 block at 53% starting utilization.
# The ceiling is the frozen design's outline, 211.68 x 108.00 um with its
# row-grid margins, rounded up; a 2:1 die of the same core fits under it.
[[goal]]
figure = "die_area_um2"
max    = 22900
