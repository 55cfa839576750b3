# ----------------------------------------------------------------------------
# global_route.tcl : global routing on M2 to M7 with repair
# ----------------------------------------------------------------------------

source flow/common.tcl
set clock_report_procs_only 1
source scripts/clock_report.tcl
set ::clock_tree_built 1
load_stage shift_repair
free_scan_enable

# ============================================================================
# Layers
# ============================================================================

# M1 carries the cell pins and rails only; clocks stay on M4 and above,
# where the trunk rule has room.
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25

# ============================================================================
# Routing
# ============================================================================

pin_access
global_route -congestion_iterations 30 -congestion_report_iter_step 5 \
    -congestion_report_file $build/reports/global_route.congestion.rpt -verbose

# ============================================================================
# Repair on routed parasitics
# ============================================================================

estimate_parasitics -global_routing
clock_report::slack_summary global_route.before {slow fast}

global_route -start_incremental
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin 0 -repair_tns 100 -max_utilization 70
repair_timing -hold -hold_margin 10 -max_utilization 70
global_connect
detailed_placement
if {[catch {check_placement -verbose} message]} { flow_fail "placement is not legal: $message" }
global_route -end_incremental -congestion_report_file $build/reports/global_route.congestion_repair.rpt

# ============================================================================
# Checks and reports
# ============================================================================

estimate_parasitics -global_routing
clock_report::slack_summary global_route {slow fast}
report_clock_timing global_route
report_placement_summary global_route

check_macros
check_supplies 1
check_timing_setup
save_stage global_route
