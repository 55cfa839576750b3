# ----------------------------------------------------------------------------
# eco.tcl : hold repair of one mode on the extracted routed block
# ----------------------------------------------------------------------------

source flow/common.tcl
set clock_report_procs_only 1
source scripts/clock_report.tcl
set ::clock_tree_built 1

# The func round starts from the routed database and the shift round from
# the func round's. Each reads the parasitics that a session of its own
# extracted, since extraction drops the router's patches from the database.
set mode [expr {[info exists ::env(ECO_MODE)] ? $::env(ECO_MODE) : ""}]
if {![dict exists {func 1 shift 1} $mode]} { flow_fail "ECO_MODE must be func or shift, not '$mode'" }
set start [dict get {func detail_route shift eco} $mode]
set stage [dict get {func eco shift eco_shift} $mode]

# Sign-off times each corner alone, and the port budgets count from the
# register nearest the mean arrival of the loaded corners. Shift has 10 ns
# of setup, so its round loads the fast corner alone, as sign-off's hold.
set corners [dict get {func {slow fast} shift {fast}} $mode]
read_libraries $corners
read_db $build/$start.odb

# ============================================================================
# Extracted parasitics, then constraints
# ============================================================================

# The kit has one set of RC rules, and every corner reads the same file. The
# SDC comes after it, because the port budgets pick their reference
# register by the routed clock arrival, as sign-off does.
foreach corner $corners {
    read_spef -corner $corner $build/$start.spef
}

# In func the scan enable is freed as in every repair
if {$mode eq "func"} {
    read_constraints $func_sdc
    free_scan_enable
} else {
    read_shift_constraints
}
set_flow_rc
set_flow_dont_use
set_propagated_clock [all_clocks]
clock_report::slack_summary $stage.before $corners

# ============================================================================
# Repair
# ============================================================================

# Sign-off asks 5 ps of hold at the fast corner in both modes. The repair
# aims 2 ps above that, since the new wires come out of routing a little
# different from the estimate that the repair sees.
set block [ord::get_db_block]
set placed {}
foreach inst [$block getInsts] {
    dict set placed [$inst getName] [$inst getLocation]
}

global_route -start_incremental
repair_timing -hold -hold_margin 7 -max_utilization 70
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
    -output_drc $build/reports/$stage.drc.rpt \
    -droute_end_iter 64 \
    -verbose 1

set violations 0
if {[file exists $build/reports/$stage.drc.rpt]} {
    set channel [open $build/reports/$stage.drc.rpt]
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
save_stage $stage

# Slack on the new wires, once the database is written, and the hold
# endpoints within 10 ps of a miss at the fast corner
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build/$stage.after.spef
foreach corner $corners {
    read_spef -corner $corner $build/$stage.after.spef
}
clock_report::slack_summary $stage $corners
set near {}
foreach path [find_timing_paths -path_delay min -scenes fast -slack_max 10 \
        -group_path_count 100000 -endpoint_path_count 1] {
    dict set near [get_full_name [get_property $path endpoint]] 1
}
puts "FLOW: $stage $mode hold endpoints under 10 ps at the fast corner: [dict size $near]"
