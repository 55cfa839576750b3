# ----------------------------------------------------------------------------
# eco.tcl : hold repair on extracted parasitics of the routed block
# ----------------------------------------------------------------------------

source flow/common.tcl
set clock_report_procs_only 1
source scripts/clock_report.tcl
set ::clock_tree_built 1
load_stage detail_route
free_scan_enable
set_propagated_clock [all_clocks]

# ============================================================================
# Extracted parasitics
# ============================================================================

# Extraction drops the router's patches from the database, so the SPEF
# comes from a session of its own. The kit has one set of RC rules, and
# both corners read the same file.
foreach corner {slow fast} {
    read_spef -corner $corner $build/detail_route.spef
}
clock_report::slack_summary eco.before {slow fast}

# ============================================================================
# Repair
# ============================================================================

# Routed hold closes within a picosecond or two of zero at the fast corner,
# where sign-off times the RAM inputs with its own derates. A 5 ps margin
# takes those endpoints and few others.
set block [ord::get_db_block]
set placed {}
foreach inst [$block getInsts] {
    dict set placed [$inst getName] [$inst getLocation]
}

global_route -start_incremental
repair_timing -hold -hold_margin 5 -max_utilization 70
global_connect
detailed_placement
if {[catch {check_placement -verbose} message]} { flow_fail "placement is not legal: $message" }

# Nets of new and moved cells lose their wires and are routed again
set touched {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $placed $name] && [dict get $placed $name] eq [$inst getLocation]} continue
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
        dict set touched [$net getName] $net
    }
}
dict for {name net} $touched {
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
puts "FLOW: eco rerouting [dict size $touched] nets"
global_route -end_incremental

# ============================================================================
# Routing
# ============================================================================

set_routing_layers -signal M2-M7 -clock M4-M7
detailed_route \
    -output_drc $build/reports/eco.drc.rpt \
    -droute_end_iter 64 \
    -verbose 1

set violations 0
if {[file exists $build/reports/eco.drc.rpt]} {
    set channel [open $build/reports/eco.drc.rpt]
    foreach line [split [read $channel] \n] {
        if {[string match "violation type:*" $line]} { incr violations }
    }
    close $channel
}
puts "FLOW: eco router violations $violations"
if {$violations} { flow_fail "$violations router violations after the ECO" }

set open_nets 0
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [$net getWire] eq "NULL"} { incr open_nets }
}
puts "FLOW: eco unrouted nets $open_nets"
if {$open_nets} { flow_fail "$open_nets nets have no wires" }

# ============================================================================
# Checks and reports
# ============================================================================

check_macros
check_supplies 1
save_stage eco

# Slack on the new wires, once the database is written
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build/eco.after.spef
foreach corner {slow fast} {
    read_spef -corner $corner $build/eco.after.spef
}
clock_report::slack_summary eco {slow fast}
