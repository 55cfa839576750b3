# ----------------------------------------------------------------------------
# dpd_1228.toml : sign-off configuration of the 1228.8 MHz grade of release
# 1.3 (release 2.1)
# ----------------------------------------------------------------------------

# The grade's own limits (the specification's limits with the grade's clocks,
# macro powers and throughput) and the settings that every configuration of
# the block shares. The locked limits file is not included: its clock entries
# would bind first.
include = ["signoff/dpd_1228.limits.toml", "signoff/dpd.settings.toml"]

# The design description of the 1.3 copy, with the bench's clock at the
# grade (grade/grade.mk writes it)
design = "$grade/design.json"

# The grade's build folder, which holds a copy of release 1.3's database, and
# release 1.3's own
[vars]
grade = "build/g1228"
flow  = "build/g1228"
start = "build/eco3"

# The netlist of synthesis is the 1.3 copy's. The database is a copy of
# release 1.3's, byte for byte, so the grade has no [frozen] table: sign-off
# refuses a start database that is the final layout itself. The grade's own
# LEF check compares its abstract with release 1.3's.
[files]
synth = "$start/synth/synth.v"
odb   = "$flow/final.odb"
gds   = "$flow/final.gds"

# ============================================================================
# Modes of the grade
# ============================================================================

[[mode]]
name = "func"
sdc  = ["constraints/func_1228.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift_1228.sdc"]

# ============================================================================
# Clock-domain crossings of release 1.2, unchanged
# ============================================================================

# As in release 1.3's configuration: the saturation flag's four-phase
# hand-over, each way through the project's two-flop synchronizer
[[crossing]]
scheme = "synchroniser"
from   = ["u_output_stage.saturation_request", "u_axi_regs.saturation_ack"]
reason = "request and acknowledge levels of the saturation hand-over, each through a two-flop synchronizer (clk_f to aclk, aclk to clk_f)"

# ============================================================================
# Goals of the grade
# ============================================================================

# Hold at least +10 ps in both modes at the fast corner, as releases 1.1 to 1.3
[[goal]]
figure = "hold_slack_ns"
min    = 0.010

# Latency exactly 82 clk_f cycles, as release 1.3, so that eight chains align
[[goal]]
figure = "bench_max_latency_cycles"
max    = 82

[[goal]]
figure = "bench_min_latency_cycles"
min    = 82
