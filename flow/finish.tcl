# ----------------------------------------------------------------------------
# finish.tcl : fill, supply connections and the final views
# ----------------------------------------------------------------------------

source flow/common.tcl
load_stage eco_shift

# ============================================================================
# Fill
# ============================================================================

# Every row gap gets a filler cell, which the layout checks want; decap
# went in before routing.
filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
if {[catch {check_placement -verbose} message]} { flow_fail "placement is not legal: $message" }
global_connect

check_macros
check_supplies 1

# ============================================================================
# Views
# ============================================================================

# The database and DEF are written before any extraction, which would drop
# the router's patches.
save_stage final
write_def $build/final.def
write_verilog -remove_cells {FILLER* DECAP* TAPCELL*} $build/final.v
puts "FLOW: wrote $build/final.def and $build/final.v"
