# ----------------------------------------------------------------------------
# dpd_1228.limits.toml : limits of the dpd block at the 1228.8 MHz grade
# (release 2.0). The specification's limits of the block (dpd.limits.toml)
# with only the grade's figures changed, each marked "grade:" with its
# reason; every other line is equal, as the run record's comparison of the
# two files shows.
# ----------------------------------------------------------------------------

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
# grade: the macros' power scales with the clock, 1228.8 / 1105.92 of
# release 1.0's figures, rounded up to 10 uW
[power]
macro_mw.fakeram_256x64    = 2.78
macro_mw.fakeregfile_64x64 = 3.34

# Clocks in functional mode
[[timing.clock]]
# grade: 1228.8 MHz; setup uncertainty 3% of the period, rounded up
name           = "clk_f"
modes          = ["func"]
period_ns      = 0.813802
uncertainty_ns = [0.010, 0.0245]

[[timing.clock]]
# grade: 614.4 MHz, half of clk_f; setup uncertainty 3%, rounded up
name           = "clk_h"
modes          = ["func"]
period_ns      = 1.627604
uncertainty_ns = [0.010, 0.0489]

[[timing.clock]]
# grade: 307.2 MHz, a quarter of clk_f; setup uncertainty 3%, rounded up
name           = "clk_q"
modes          = ["func"]
period_ns      = 3.255208
uncertainty_ns = [0.010, 0.0977]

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
# grade: one sample per clk_f cycle at 1228.8 MHz
figure = "bench_throughput_msps"
min    = 1228.8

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
