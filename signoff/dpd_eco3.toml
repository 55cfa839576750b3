# ----------------------------------------------------------------------------
# dpd_eco3.toml : sign-off configuration of release 1.3, the functional ECO
# of the blank window and the swap end on the final database of release 1.2
# ----------------------------------------------------------------------------

# The same limits, modes and shared settings as releases 1.0 to 1.2
include = ["signoff/dpd.limits.toml", "signoff/dpd.settings.toml", "signoff/dpd.modes.toml"]

# The design description of the patched copy that make writes in the ECO's
# build folder (eco/eco3.mk): its RTL, bench and model are release 1.0's
# with eco/release_1_2.patch and eco/release_1_3.patch applied
design = "$eco/src/design.json"

# The ECO's build folder (eco: the copy and its synthesis; flow: the
# database, which a round of the ECO sets with -D flow=...), and release
# 1.2's, which it starts from
[vars]
eco   = "build/eco3"
flow  = "build/eco3"
start = "build/eco2"

# The netlist of synthesis is the 1.3 copy's, made by release 1.0's
# synthesis script and settings
[files]
synth = "$eco/synth/synth.v"
odb   = "$flow/final.odb"
gds   = "$flow/final.gds"

# ============================================================================
# Clock-domain crossings of release 1.2, unchanged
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
    # clock_tree: the nine new flops, each on a leaf of its own tree
    "u_correction_path.swap_flag$_SDFFE_PP0P_",
    "u_correction_path.swap_flag_seen$_SDFF_PP0_",
    "u_output_stage.running_count[0]$_SDFF_PP0_",
    "u_output_stage.running_count[1]$_SDFF_PP0_",
    "u_output_stage.running_count[2]$_SDFF_PP0_",
    "u_output_stage.running_count[3]$_SDFF_PP0_",
    "u_output_stage.running_count[4]$_SDFF_PP0_",
    "u_output_stage.running_count[5]$_SDFF_PP0_",
    "u_output_stage.running_count[6]$_SDFF_PP0_",
]
reason = "a functional ECO on the released database: the integrator keeps the pins, outline, clock trees and the placement of every release 1.2 cell; the new flops join existing leaves of their trees and the swept gates of the replaced cones leave, as listed"

# ============================================================================
# Goals of release 1.3
# ============================================================================

# Hold at least +10 ps in both modes at the fast corner, as in release 1.2
[[goal]]
figure = "hold_slack_ns"
min    = 0.010

# Setup at least +90 ps at the slow corner, as in release 1.2
[[goal]]
figure = "setup_slack_ns"
min    = 0.090

# No release 1.2 cell moves
[[goal]]
figure = "cells_moved"
max    = 0

# The netlist difference needs 795 cells: 86 cone cells of the mends, 700
# of the cone of ii_low[23] in engine 0 (sign-off's equivalence check leaves
# that register of release 1.2's layout undecided against the 1.3 netlist,
# so its cone is copied, as in release 1.2) and 9 flops. The hold round
# after routing may add up to 120 buffers, as in release 1.2.
[[goal]]
figure = "cells_added"
max    = 915

# Release 1.2's 8,090.4 um2, plus 85.7 um2 of cone cells, 3.3 um2 of scan
# flops and 120 BUFx2 of 0.073 um2, before the swept gates leave
[[goal]]
figure = "cell_area_um2"
max    = 8188.2

# Nine flops and the copied multiplier cone, which replaces release 1.2's
# copy of it: at most 1% over release 1.2's 48.74 mW at the workload
[[goal]]
figure = "power_mw"
max    = 49.22

# ============================================================================
# Faults of the saturation flag
# ============================================================================

# Each is planted in the 1.2 copy that make writes, and the bench must fail

# the flag is set whatever the hand-over does
[[fault]]
name  = "saturation_stuck_set"
build = "patch -p1 -d build/eco3/src < eco/faults/stuck_set.patch"
fails = "bench"

# a write of 1 to bit 8 leaves the flag set
[[fault]]
name  = "saturation_missing_clear"
build = "patch -p1 -d build/eco3/src < eco/faults/missing_clear.patch"
fails = "bench"

# only the I half of the output add is watched
[[fault]]
name  = "saturation_wrong_half"
build = "patch -p1 -d build/eco3/src < eco/faults/wrong_half.patch"
fails = "bench"

# a blanked sample that would clip sets the flag
[[fault]]
name  = "saturation_blank_set"
build = "patch -p1 -d build/eco3/src < eco/faults/blank_set.patch"
fails = "bench"

# a saturation during a running hand-over is dropped
[[fault]]
name  = "saturation_pending_dropped"
build = "patch -p1 -d build/eco3/src < eco/faults/pending_dropped.patch"
fails = "bench"

# a sum of exactly +32767 or -32768 sets the flag
[[fault]]
name  = "saturation_boundary_set"
build = "patch -p1 -d build/eco3/src < eco/faults/boundary_set.patch"
fails = "bench"

# a write-one-to-clear wins over a setting in the same cycle
[[fault]]
name  = "saturation_clear_wins"
build = "patch -p1 -d build/eco3/src < eco/faults/clear_wins.patch"
fails = "bench"

# aresetn also clears the aclk side synchronizer, so a request still high reads as new
[[fault]]
name  = "saturation_stale_after_aresetn"
build = "patch -p1 -d build/eco3/src < eco/faults/stale_after_aresetn.patch"
fails = "bench"

# rst_n clears the flag
[[fault]]
name  = "saturation_cleared_by_rst_n"
build = "patch -p1 -d build/eco3/src < eco/faults/cleared_by_rst_n.patch"
fails = "bench"

# ============================================================================
# Faults of release 1.3's mends
# ============================================================================

# Each puts back release 1.2's logic of one mend in the 1.3 copy, and the
# bench must fail

# a re-phasing sync 109 to 111 cycles after the last one blanks dout without a gap
[[fault]]
name  = "blank_windows_joined"
build = "patch -p1 -d build/eco3/src < eco/faults/blank_windows_joined.patch"
fails = "bench"

# a swap in the scan capture state stays pending
[[fault]]
name  = "swap_done_on_second"
build = "patch -p1 -d build/eco3/src < eco/faults/swap_done_on_second.patch"
fails = "bench"
