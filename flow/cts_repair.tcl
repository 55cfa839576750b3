# ----------------------------------------------------------------------------
# cts_repair.tcl : setup and hold repair on propagated clocks
# ----------------------------------------------------------------------------

source flow/common.tcl
set clock_report_procs_only 1
source scripts/clock_report.tcl
load_stage cts
estimate_parasitics -placement

# ============================================================================
# Constraints on the built trees
# ============================================================================

# Read again with the tree built: clocks become propagated and the port
# delays count from the register nearest each clock's mean arrival.
set ::clock_tree_built 1
read_constraints $func_sdc
free_scan_enable
set_propagated_clock [all_clocks]
estimate_parasitics -placement
clock_report::slack_summary cts_repair.before {slow fast}

# ============================================================================
# Repair
# ============================================================================

# Both corners are loaded with the SDC's derates and uncertainties. The hold
# margin covers the few ps that a block loses at the top.
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin 0 -repair_tns 100 -max_utilization 70
repair_timing -hold -hold_margin 10 -max_utilization 70
global_connect

detailed_placement
if {[catch {check_placement -verbose} message]} { flow_fail "placement is not legal: $message" }

# ============================================================================
# Checks and reports
# ============================================================================

estimate_parasitics -placement
clock_report::slack_summary cts_repair {slow fast}
report_clock_timing cts_repair
report_placement_summary cts_repair

check_macros
check_supplies 1
check_timing_setup
save_stage cts_repair
