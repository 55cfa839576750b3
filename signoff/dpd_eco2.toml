# ----------------------------------------------------------------------------
# dpd_eco2.toml : sign-off configuration of release 1.2, the functional ECO
# (STATUS.SATURATED) on the final database of release 1.1
# ----------------------------------------------------------------------------

# The same limits, modes and shared settings as releases 1.0 and 1.1
include = ["signoff/dpd.limits.toml", "signoff/dpd.settings.toml", "signoff/dpd.modes.toml"]

# The design description of the patched copy that make writes in the ECO's
# build folder (eco/eco2.mk): its RTL, bench and model are release 1.0's
# with eco/release_1_2.patch applied
design = "$eco/src/design.json"

# The ECO's build folder (eco: the copy and its synthesis; flow: the
# database, which a round of the ECO sets with -D flow=...), and release
# 1.1's, which it starts from
[vars]
eco   = "build/eco2"
flow  = "build/eco2"
start = "build/eco1"

# The netlist of synthesis is the 1.2 copy's, made by release 1.0's
# synthesis script and settings
[files]
synth = "$eco/synth/synth.v"
odb   = "$flow/final.odb"
gds   = "$flow/final.gds"

# ============================================================================
# Clock-domain crossings of release 1.2
# ============================================================================

# The saturation flag's four-phase hand-over runs from clk_f straight to
# aclk and back, each way through the project's two-flop synchronizer
[[crossing]]
scheme = "synchroniser"
from   = ["u_output_stage.saturation_request", "u_axi_regs.saturation_ack"]
reason = "request and acknowledge levels of the saturation hand-over, each through a two-flop synchronizer (clk_f to aclk, aclk to clk_f)"

# ============================================================================
# What the ECO keeps
# ============================================================================

[frozen]
start  = "$start/final.odb"
keep   = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
except = [
    # clock_tree: the nine new flops of the saturation flag, each on a leaf of its own tree
    "u_axi_regs.saturated$_SDFFE_PP0P_",
    "u_axi_regs.saturation_ack$_DFF_P_",
    "u_axi_regs.u_sync_saturation.q$_DFF_P_",
    "u_axi_regs.u_sync_saturation.stage1$_DFF_P_",
    "u_output_stage.saturation$_SDFF_PP0_",
    "u_output_stage.saturation_pending$_SDFF_PP0_",
    "u_output_stage.saturation_request$_SDFFE_PP0P_",
    "u_output_stage.u_sync_saturation_ack.q$_SDFF_PP0_",
    "u_output_stage.u_sync_saturation_ack.stage1$_SDFF_PP0_",
    # placement: gates of the old next-state logic of s_axi_rdata[0], [1], [8] and of
    # ii_low[23] in engine 0 that drive nothing once the new cones are in, removed
    "_79628_", "_79620_", "_79579_", "_58938_",
    "_58927_", "_58937_", "_79577_", "_79578_",
    "_79619_", "_79626_", "_79627_", "_58483_",
    "_58923_", "_58926_", "_58930_", "_58936_",
    "_79576_", "_79618_", "_79625_", "_58925_",
    "_58929_", "_58933_", "_58935_", "_79616_",
    "_79617_", "_79621_", "_79622_", "_79624_",
    "_58928_", "_58931_", "_58932_", "_58934_",
    "_79623_",
]
reason = "a functional ECO on the released database: the integrator keeps the pins, outline, clock trees and the placement of every release 1.1 cell; the new flops join existing leaves of their trees and the swept gates of the replaced cones leave, as listed"

# ============================================================================
# Goals of release 1.2
# ============================================================================

# Hold at least +10 ps in both modes at the fast corner, as in release 1.1
[[goal]]
figure = "hold_slack_ns"
min    = 0.010

# Setup gives back at most 10 ps of release 1.0's +99.9 ps at the slow corner
[[goal]]
figure = "setup_slack_ns"
min    = 0.090

# No release 1.1 cell moves
[[goal]]
figure = "cells_moved"
max    = 0

# The netlist difference needs 399 cells (390 cone cells and 9 flops); the
# hold round after routing adds buffers at endpoints under +12 ps, 20 in the
# first run of this ECO, and 120 are allowed for a rerouting that moves more
# RAM write data wires
[[goal]]
figure = "cells_added"
max    = 520

# Release 1.1's 8,051.9 um2, plus 36.8 um2 of cone cells and 3.3 um2 of scan
# flops, less 3.1 um2 of swept gates, plus 120 BUFx2 of 0.073 um2
[[goal]]
figure = "cell_area_um2"
max    = 8098.0

# Nine flops clocked every cycle and a copied 243-cell cone of engine 0's
# multiplier that toggles with its data: at most 1% over release 1.1's
# 48.68 mW at the workload
[[goal]]
figure = "power_mw"
max    = 49.17

# ============================================================================
# Faults of the saturation flag
# ============================================================================

# Each is planted in the 1.2 copy that make writes, and the bench must fail

# the flag is set whatever the hand-over does
[[fault]]
name  = "saturation_stuck_set"
build = "patch -p1 -d build/eco2/src < eco/faults/stuck_set.patch"
fails = "bench"

# a write of 1 to bit 8 leaves the flag set
[[fault]]
name  = "saturation_missing_clear"
build = "patch -p1 -d build/eco2/src < eco/faults/missing_clear.patch"
fails = "bench"

# only the I half of the output add is watched
[[fault]]
name  = "saturation_wrong_half"
build = "patch -p1 -d build/eco2/src < eco/faults/wrong_half.patch"
fails = "bench"

# a blanked sample that would clip sets the flag
[[fault]]
name  = "saturation_blank_set"
build = "patch -p1 -d build/eco2/src < eco/faults/blank_set.patch"
fails = "bench"

# a saturation during a running hand-over is dropped
[[fault]]
name  = "saturation_pending_dropped"
build = "patch -p1 -d build/eco2/src < eco/faults/pending_dropped.patch"
fails = "bench"

# a sum of exactly +32767 or -32768 sets the flag
[[fault]]
name  = "saturation_boundary_set"
build = "patch -p1 -d build/eco2/src < eco/faults/boundary_set.patch"
fails = "bench"

# a write-one-to-clear wins over a setting in the same cycle
[[fault]]
name  = "saturation_clear_wins"
build = "patch -p1 -d build/eco2/src < eco/faults/clear_wins.patch"
fails = "bench"

# aresetn also clears the aclk side synchronizer, so a request still high reads as new
[[fault]]
name  = "saturation_stale_after_aresetn"
build = "patch -p1 -d build/eco2/src < eco/faults/stale_after_aresetn.patch"
fails = "bench"

# rst_n clears the flag
[[fault]]
name  = "saturation_cleared_by_rst_n"
build = "patch -p1 -d build/eco2/src < eco/faults/cleared_by_rst_n.patch"
fails = "bench"
