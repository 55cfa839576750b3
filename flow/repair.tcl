# ----------------------------------------------------------------------------
# repair.tcl : electrical and setup repair after placement
# ----------------------------------------------------------------------------

source flow/common.tcl
load_stage scan_stitch
free_scan_enable
estimate_parasitics -placement

# ============================================================================
# Port buffers
# ============================================================================

buffer_ports -inputs -outputs -buffer_cell BUFx2_ASAP7_75t_L

# buffer_ports skips inputs under case analysis, which scan_mode, scan_en
# and scan_clk are in func. All three switch in test, so they get a buffer
# too.
set block [ord::get_db_block]
foreach port {scan_mode scan_en scan_clk} {
    set net [[$block findBTerm $port] getNet]
    insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -net [$net getName] -buffer_name ${port}_port_buffer
}
global_connect

# ============================================================================
# Slew, capacitance, fanout and ties
# ============================================================================

repair_design -slew_margin 10 -cap_margin 10
repair_tie_fanout -separation 2 TIEHIx1_ASAP7_75t_L/H
repair_tie_fanout -separation 2 TIELOx1_ASAP7_75t_L/L
global_connect

# ============================================================================
# Setup
# ============================================================================

# Both corners are loaded with the derates and uncertainties of the SDC, so
# the slow corner sets the repair. Hold waits for the clock tree, because
# ideal clocks say nothing of the skew that hold buffers must cover.
repair_timing -setup -setup_margin 0 -repair_tns 100 -max_utilization 70
global_connect

detailed_placement
estimate_parasitics -placement
report_clock_timing repair

check_macros
check_supplies
check_timing_setup
save_stage repair
