# ----------------------------------------------------------------------------
# shift_repair.tcl : hold repair in scan shift mode
# ----------------------------------------------------------------------------

source flow/common.tcl
set clock_report_procs_only 1
source scripts/clock_report.tcl
set ::clock_tree_built 1

# ============================================================================
# Shift constraints on the built trees
# ============================================================================

# In shift every tree hangs on scan_clk, so the aclk tree (about 250 ps
# shorter than clk_h's) launches into synchronizers and port paths that the
# func SDC leaves asynchronous or times against aclk. Those hold paths are
# repaired here with the shift SDC alone, and the next stage repairs func
# again.
read_libraries
read_db $build/cts_repair.odb
read_constraints constraints/shift.sdc

# OpenSTA passes no edge through an ICG whose SE is held at 1, which left
# every clk_h and clk_q register untimed here. Sign-off times them, so
# scan_mode is freed; clk_f and aclk are still held low, and the root
# multiplexers pass scan_clk alone.
unset_case_analysis [get_ports scan_mode]
set_flow_rc
set_flow_dont_use
set_propagated_clock [all_clocks]
estimate_parasitics -placement
clock_report::slack_summary shift_repair.before {slow fast}

# ============================================================================
# Hold repair
# ============================================================================

repair_timing -hold -hold_margin 10 -max_utilization 70
global_connect

detailed_placement
if {[catch {check_placement -verbose} message]} { flow_fail "placement is not legal: $message" }

# ============================================================================
# Checks and reports
# ============================================================================

estimate_parasitics -placement
clock_report::slack_summary shift_repair {slow fast}
report_placement_summary shift_repair

check_macros
check_supplies 1
save_stage shift_repair
