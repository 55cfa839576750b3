# ----------------------------------------------------------------------------
# eco.tcl : hold repair of one mode after routing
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
set rewired {}

# ============================================================================
# Output ports off the hold chains
# ============================================================================

# The register behind an output port often feeds a register of its own
# or of clk_h from the same net, and the hold buffers of that path then
# sit ahead of the port too (ten on dout[13] in flow-r9, 200 ps at the slow
# corner). Each output port whose setup slack is short of the margin gets a
# driver of its own from the register, with the chain's polarity.
proc port_source {net} {
    set inversions 0
    for {set step 0} {$step < 32} {incr step} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver $iterm }
        }
        if {$driver eq ""} { return {} }
        set inst   [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match "SDF*" $master]} { return [list $net $inversions $inst] }
        if {![regexp {^(BUF|INV)} $master]} { return {} }
        if {[string match "INV*" $master]} { incr inversions }
        set net [[$inst findITerm A] getNet]
    }
    return {}
}

if {$mode eq "func"} {
    set port_margin 100
    foreach port [get_ports {dout[*] sync_out}] {
        set slack [get_property $port slack_max]
        if {$slack >= $port_margin} continue
        set bterm  [$block findBTerm [get_full_name $port]]
        set buffer ""
        foreach iterm [[$bterm getNet] getITerms] {
            if {[$iterm isOutputSignal]} { set buffer [$iterm getInst] }
        }
        if {$buffer eq "" || ![string match "BUF*" [[$buffer getMaster] getName]]} continue
        set input [$buffer findITerm A]
        lassign [port_source [$input getNet]] source inversions register
        if {$source eq "" || $source eq [$input getNet]} continue
        set cell [expr {$inversions % 2 ? "INVx2_ASAP7_75t_L" : "BUFx2_ASAP7_75t_L"}]
        set name port_drive_[regsub -all {[^A-Za-z0-9]} [get_full_name $port] _]
        set driver [odb::dbInst_create $block [[ord::get_db] findMaster $cell] $name]
        $driver setLocation {*}[$register getLocation]
        $driver setPlacementStatus PLACED
        set old_net [$input getNet]
        set new_net [odb::dbNet_create $block ${name}_net]
        [$driver findITerm A] connect $source
        [$driver findITerm Y] connect $new_net
        $input disconnect
        $input connect $new_net
        lappend rewired $old_net $source
        puts [format "FLOW: %s setup %.1f ps, driven by %s from %s" \
            [get_full_name $port] $slack $name [$register getName]]
    }
    global_connect
}

# ============================================================================
# Hold
# ============================================================================

repair_timing -hold -hold_margin 7 -max_utilization 70

# The repair leaves some endpoints short of the margin (28 found and 3
# buffers inserted in flow-r9). Each of them gets a buffer at its load pin.
for {set round 0} {$round < 3} {incr round} {
    set short {}
    foreach path [find_timing_paths -path_delay min -scenes fast -slack_max 7 \
            -group_path_count 100000 -endpoint_path_count 1] {
        set pin [get_property $path endpoint]
        if {[get_property $pin is_port]} continue
        lappend short $pin
    }
    if {![llength $short]} break
    foreach pin $short {
        insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -load_pins $pin \
            -buffer_name eco_hold_$mode -net_name eco_hold_$mode
    }
    puts "FLOW: round $round buffered [llength $short] endpoints short of the hold margin"
}
global_connect
detailed_placement
if {[catch {check_placement -verbose} message]} { flow_fail "placement is not legal: $message" }

# Nets of new and moved cells lose their wires and are routed again, with
# the nets whose loads were moved to a port driver
set touched {}
foreach net $rewired {
    dict set touched [$net getName] $net
}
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
puts [format "FLOW: %s %s worst hold slack %.1f ps at the fast corner, %d endpoints under 10 ps" \
    $stage $mode [sta::time_sta_ui [sta::worst_slack_cmd min]] [dict size $near]]
