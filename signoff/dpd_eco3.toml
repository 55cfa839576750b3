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
    # placement: the 243 cells of release 1.2's copied cone of ii_low[23] in
    # engine 0, replaced by the 1.3 netlist's cone
    "eco2_cell_4", "eco2_cell_5", "eco2_cell_6", "eco2_cell_7", "eco2_cell_8", "eco2_cell_9",
    "eco2_cell_10", "eco2_cell_11", "eco2_cell_12", "eco2_cell_13", "eco2_cell_14", "eco2_cell_15",
    "eco2_cell_16", "eco2_cell_17", "eco2_cell_18", "eco2_cell_19", "eco2_cell_20", "eco2_cell_21",
    "eco2_cell_22", "eco2_cell_23", "eco2_cell_24", "eco2_cell_25", "eco2_cell_26", "eco2_cell_27",
    "eco2_cell_28", "eco2_cell_29", "eco2_cell_30", "eco2_cell_31", "eco2_cell_32", "eco2_cell_33",
    "eco2_cell_34", "eco2_cell_35", "eco2_cell_36", "eco2_cell_37", "eco2_cell_38", "eco2_cell_39",
    "eco2_cell_40", "eco2_cell_41", "eco2_cell_42", "eco2_cell_43", "eco2_cell_44", "eco2_cell_45",
    "eco2_cell_46", "eco2_cell_47", "eco2_cell_48", "eco2_cell_49", "eco2_cell_50", "eco2_cell_51",
    "eco2_cell_52", "eco2_cell_53", "eco2_cell_54", "eco2_cell_55", "eco2_cell_56", "eco2_cell_57",
    "eco2_cell_58", "eco2_cell_59", "eco2_cell_60", "eco2_cell_61", "eco2_cell_62", "eco2_cell_63",
    "eco2_cell_64", "eco2_cell_65", "eco2_cell_66", "eco2_cell_67", "eco2_cell_68", "eco2_cell_69",
    "eco2_cell_70", "eco2_cell_71", "eco2_cell_72", "eco2_cell_73", "eco2_cell_74", "eco2_cell_75",
    "eco2_cell_76", "eco2_cell_77", "eco2_cell_78", "eco2_cell_79", "eco2_cell_80", "eco2_cell_81",
    "eco2_cell_82", "eco2_cell_83", "eco2_cell_84", "eco2_cell_85", "eco2_cell_86", "eco2_cell_87",
    "eco2_cell_88", "eco2_cell_89", "eco2_cell_90", "eco2_cell_91", "eco2_cell_92", "eco2_cell_93",
    "eco2_cell_94", "eco2_cell_95", "eco2_cell_96", "eco2_cell_97", "eco2_cell_98", "eco2_cell_99",
    "eco2_cell_100", "eco2_cell_101", "eco2_cell_102", "eco2_cell_103", "eco2_cell_104", "eco2_cell_105",
    "eco2_cell_106", "eco2_cell_107", "eco2_cell_108", "eco2_cell_109", "eco2_cell_110", "eco2_cell_111",
    "eco2_cell_112", "eco2_cell_113", "eco2_cell_114", "eco2_cell_115", "eco2_cell_116", "eco2_cell_117",
    "eco2_cell_118", "eco2_cell_119", "eco2_cell_120", "eco2_cell_121", "eco2_cell_122", "eco2_cell_123",
    "eco2_cell_124", "eco2_cell_125", "eco2_cell_126", "eco2_cell_127", "eco2_cell_128", "eco2_cell_129",
    "eco2_cell_130", "eco2_cell_131", "eco2_cell_132", "eco2_cell_133", "eco2_cell_134", "eco2_cell_135",
    "eco2_cell_136", "eco2_cell_137", "eco2_cell_138", "eco2_cell_139", "eco2_cell_140", "eco2_cell_141",
    "eco2_cell_142", "eco2_cell_143", "eco2_cell_144", "eco2_cell_145", "eco2_cell_146", "eco2_cell_147",
    "eco2_cell_148", "eco2_cell_149", "eco2_cell_150", "eco2_cell_151", "eco2_cell_152", "eco2_cell_153",
    "eco2_cell_154", "eco2_cell_155", "eco2_cell_156", "eco2_cell_157", "eco2_cell_158", "eco2_cell_159",
    "eco2_cell_160", "eco2_cell_161", "eco2_cell_162", "eco2_cell_163", "eco2_cell_164", "eco2_cell_165",
    "eco2_cell_166", "eco2_cell_167", "eco2_cell_168", "eco2_cell_169", "eco2_cell_170", "eco2_cell_171",
    "eco2_cell_172", "eco2_cell_173", "eco2_cell_174", "eco2_cell_175", "eco2_cell_176", "eco2_cell_177",
    "eco2_cell_178", "eco2_cell_179", "eco2_cell_180", "eco2_cell_181", "eco2_cell_182", "eco2_cell_183",
    "eco2_cell_184", "eco2_cell_185", "eco2_cell_186", "eco2_cell_187", "eco2_cell_188", "eco2_cell_189",
    "eco2_cell_190", "eco2_cell_191", "eco2_cell_192", "eco2_cell_193", "eco2_cell_194", "eco2_cell_195",
    "eco2_cell_196", "eco2_cell_197", "eco2_cell_198", "eco2_cell_199", "eco2_cell_200", "eco2_cell_201",
    "eco2_cell_202", "eco2_cell_203", "eco2_cell_204", "eco2_cell_205", "eco2_cell_206", "eco2_cell_207",
    "eco2_cell_208", "eco2_cell_209", "eco2_cell_210", "eco2_cell_211", "eco2_cell_212", "eco2_cell_213",
    "eco2_cell_214", "eco2_cell_215", "eco2_cell_216", "eco2_cell_217", "eco2_cell_218", "eco2_cell_219",
    "eco2_cell_220", "eco2_cell_221", "eco2_cell_222", "eco2_cell_223", "eco2_cell_224", "eco2_cell_225",
    "eco2_cell_226", "eco2_cell_227", "eco2_cell_228", "eco2_cell_229", "eco2_cell_230", "eco2_cell_231",
    "eco2_cell_232", "eco2_cell_233", "eco2_cell_234", "eco2_cell_235", "eco2_cell_236", "eco2_cell_237",
    "eco2_cell_238", "eco2_cell_239", "eco2_cell_240", "eco2_cell_241", "eco2_cell_242", "eco2_cell_243",
    "eco2_cell_244", "eco2_cell_245", "eco2_cell_246",
    # placement: gates of the old next-state logic of blank, waiting_first
    # and swap_done that drive nothing once the new cones are in
    "_95507_", "_95508_", "_95509_", "_95510_", "_95511_", "_95512_",
    "_95513_", "_95514_", "_95516_", "_95517_", "_95518_", "_95519_",
    "_95520_", "_95521_", "_95523_", "_95611_",
    # placement: hold buffers of release 1.0's flow on nets that the swept
    # gates left without a load
    "hold2971", "hold2972", "hold6136", "hold6137", "hold6138",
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
