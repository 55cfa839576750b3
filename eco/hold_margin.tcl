# ----------------------------------------------------------------------------
# hold_margin.tcl : release 1.1 hold-margin ECO on the release 1.0 database
# ----------------------------------------------------------------------------

source flow/common.tcl
set ::clock_tree_built 1

proc setting {name default} {
    expr {[info exists ::env($name)] ? $::env($name) : $default}
}

set start_db    [setting ECO_START build/flow/final.odb]
set signoff_dir [setting ECO_SIGNOFF build/signoff/dpd]
set target      [setting ECO_HOLD_TARGET 12.0]
set cell_prefix [setting ECO_NAME eco1_hold]

# The hold buffer, and the setup that an endpoint must keep at the slow
# corner once its buffers are in: the goal of release 1.1 is +90 ps, and a
# BUFx2 with its short wire costs up to 25 ps there.
set buffer_cell  BUFx2_ASAP7_75t_L
set setup_floor  100.0
set setup_cost   25.0
set max_buffers  [setting ECO_MAX_BUFFERS 3]

file mkdir $build/reports
set summary [open $build/reports/hold_margin.txt w]
proc say {line} {
    puts "FLOW: $line"
    puts $::summary $line
    flush $::summary
}

# ============================================================================
# Sign-off's timing of release 1.0
# ============================================================================

# sta.tsv lists the worst path of every endpoint, one per line:
#   slack SIDE ROLE IS_PORT SLACK_NS ENDPOINT STARTPOINT
# and ends with an 'end' record once the run has finished.
proc read_endpoint_slacks {file side} {
    if {![file exists $file]} { flow_fail "missing sign-off timing $file" }
    set slacks {}
    set ended 0
    set number 0
    set channel [open $file]
    while {[gets $channel line] >= 0} {
        incr number
        set fields [split $line \t]
        switch -- [lindex $fields 0] {
            slack {
                lassign $fields - path_side role is_port slack endpoint startpoint
                if {[llength $fields] != 7 || $path_side ni {max min} || $is_port ni {0 1} ||
                    ![string is double -strict $slack] || $endpoint eq ""} {
                    flow_fail "$file:$number: cannot read '$line'"
                }
                if {$path_side ne $side || $is_port} continue
                set slack [expr {$slack * 1000.0}]
                if {![dict exists $slacks $endpoint] || $slack < [dict get $slacks $endpoint]} {
                    dict set slacks $endpoint $slack
                }
            }
            end { set ended 1 }
        }
    }
    close $channel
    if {!$ended} { flow_fail "$file has no end record, so sign-off's run did not finish" }
    return $slacks
}

set hold_func  [read_endpoint_slacks $signoff_dir/timing/func/FF/sta.tsv min]
set hold_shift [read_endpoint_slacks $signoff_dir/timing/shift/FF/sta.tsv min]
set setup_func [read_endpoint_slacks $signoff_dir/timing/func/SS/sta.tsv max]

proc worst {slacks} {
    set low 1e9
    dict for {pin slack} $slacks { if {$slack < $low} { set low $slack } }
    return $low
}
proc count_under {slacks bound} {
    set count 0
    dict for {pin slack} $slacks { if {$slack < $bound} { incr count } }
    return $count
}

say [format "start %s, sign-off run %s, hold target %.1f ps" $start_db $signoff_dir $target]
say [format "sign-off before: func hold %.2f ps (%d endpoints under 10 ps), shift hold %.2f ps (%d), func setup %.2f ps" \
    [worst $hold_func] [count_under $hold_func 10] [worst $hold_shift] [count_under $hold_shift 10] [worst $setup_func]]


# ============================================================================
# Database, parasitics and constraints at the fast corner
# ============================================================================

# One corner in this session, as sign-off times hold: with both loaded, the
# divided clocks get the slow corner's latency up to their dividers.
read_libraries fast
read_db $start_db
set spef [lindex [glob -nocomplain $signoff_dir/parasitics/*FF*.spef $signoff_dir/parasitics/*.spef] 0]
if {$spef eq ""} { flow_fail "sign-off's run $signoff_dir holds no parasitics" }
read_spef -corner fast $spef
read_constraints $func_sdc
set_flow_rc
set_flow_dont_use
set_propagated_clock [all_clocks]
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1
say "parasitics $spef"

proc pin_hold {name} {
    set pin [get_pins -quiet $name]
    if {$pin eq ""} { flow_fail "endpoint $name is not in the database" }
    return [get_property $pin slack_min]
}

set session_worst [sta::time_sta_ui [sta::worst_slack_cmd min]]
say [format "this session before: func hold %.2f ps at the fast corner" $session_worst]

# ============================================================================
# Endpoints to buffer
# ============================================================================

# A RAM input's hold check follows the slew at its pin, and its net is a long
# wire that the router may take another way while it makes room for the new
# cells. In a first run of this ECO (eco1-r1) every buffered endpoint ended
# at +17 ps or more, registers beside them moved by 2.9 ps at most, but RAM
# write data pins left alone lost up to 5.6 ps (a 25 fF wire rerouted to
# 21 fF). A RAM input therefore gets a buffer at its pin below the target
# plus this guard; the buffer's short wire then sets its slew.
set macro_guard [setting ECO_MACRO_GUARD 0.0]
proc is_macro_pin {name} {
    set pin [get_pins -quiet $name]
    if {$pin eq ""} { flow_fail "endpoint $name is not in the database" }
    return [[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock]
}

# Endpoints under their bound in either mode, with the worse slack of the two
set short {}
set short_macro 0
foreach slacks [list $hold_func $hold_shift] {
    dict for {pin slack} $slacks {
        if {$slack >= $target + $macro_guard} continue
        if {$slack >= $target && ![is_macro_pin $pin]} continue
        if {![dict exists $short $pin] || $slack < [dict get $short $pin]} { dict set short $pin $slack }
    }
}
dict for {pin slack} $short {
    if {$slack >= $target} { incr short_macro }
}
say [format "RAM inputs between %.1f and %.1f ps, buffered for their slew: %d" \
    $target [expr {$target + $macro_guard}] $short_macro]

# An endpoint whose setup at the slow corner cannot pay for a buffer is left
# as it is and listed; none was expected, since a short hold path and a long
# setup path seldom meet at one pin.
set plan {}
set setup_bound {}
dict for {pin slack} $short {
    set setup [expr {[dict exists $setup_func $pin] ? [dict get $setup_func $pin] : 1e9}]
    if {$setup - $setup_cost < $setup_floor} {
        lappend setup_bound $pin
        say [format "left alone, setup-bound: %s hold %.2f ps, setup %.1f ps" $pin $slack $setup]
        continue
    }
    dict set plan $pin [list $slack $setup]
}
say [format "endpoints under %.1f ps: func %d, shift %d; with the RAM inputs %d, to buffer %d, setup-bound %d" \
    $target [count_under $hold_func $target] [count_under $hold_shift $target] [dict size $short] \
    [dict size $plan] [llength $setup_bound]]

# A net that hands a load to a new buffer is routed again, and its other
# loads then see other wires (eco1-r1: a RAM pin beside a buffered one lost
# 4.4 ps). Every other load of such a net that is an endpoint under the
# target plus this guard (ECO_SIBLING_GUARD; the second round sets 6 ps)
# gets a buffer of its own too.
set sibling_guard [setting ECO_SIBLING_GUARD 0.0]
proc hold_of {pin} {
    set low 1e9
    foreach slacks [list $::hold_func $::hold_shift] {
        if {[dict exists $slacks $pin]} { set low [expr {min($low, [dict get $slacks $pin])}] }
    }
    return $low
}
set siblings {}
dict for {pin item} $plan {
    set net [get_nets -quiet -of_objects [get_pins $pin]]
    if {$net eq ""} continue
    foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
        set name [get_full_name $load]
        if {[dict exists $plan $name] || [dict exists $siblings $name]} continue
        set slack [hold_of $name]
        if {$slack >= $target + $sibling_guard} continue
        set setup [expr {[dict exists $setup_func $name] ? [dict get $setup_func $name] : 1e9}]
        if {$setup - $setup_cost < $setup_floor} {
            lappend setup_bound $name
            say [format "left alone, setup-bound: %s hold %.2f ps, setup %.1f ps" $name $slack $setup]
            continue
        }
        dict set siblings $name [list $slack $setup]
    }
}
set sibling_macro_pins 0
dict for {name item} $siblings {
    dict set plan $name $item
    if {[string match "*u_macro/*" $name]} { incr sibling_macro_pins }
}
say [format "loads under %.1f ps beside them on the same nets: %d (%d RAM pins); to buffer %d" \
    [expr {$target + $sibling_guard}] [dict size $siblings] $sibling_macro_pins [dict size $plan]]

# ============================================================================
# Edit
# ============================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# Fill of release 1.0, which eco/fill.tcl puts back where no new cell lies
set fillers {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "CORE_SPACER"} continue
    lappend fillers [list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] \
        [$inst getOrient] [$inst getPlacementStatus]]
}
remove_fillers
say "removed [llength $fillers] fillers"

# Every remaining cell keeps its place
set statuses {}
set places {}
foreach inst [$block getInsts] {
    dict set statuses [$inst getName] [$inst getPlacementStatus]
    dict set places [$inst getName] [$inst getLocation]
}

global_route -start_incremental

# One buffer at each planned pin, then more where the gain falls short. The
# gain of a buffer at a pin is measured in func, and taken for shift too: the
# data path is the same, only the clocks differ.
set added {}
set buffers_at {}
set gains {}
# The buffer sits at the endpoint's pin, so that no other load of the net and
# no output port sees it
proc buffer_pin {name} {
    set before [get_cells -quiet ${::cell_prefix}_buf*]
    set iterm [sta::sta_to_db_pin [get_pins $name]]
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
        set box [[$iterm getInst] getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    insert_buffer -buffer_cell $::buffer_cell -load_pins [get_pins $name] \
        -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
        -buffer_name ${::cell_prefix}_buf -net_name ${::cell_prefix}_net
    set after [get_cells -quiet ${::cell_prefix}_buf*]
    foreach cell $after {
        if {[lsearch -exact $before $cell] < 0} { lappend ::added [get_full_name $cell] }
    }
    dict incr ::buffers_at $name
}

dict for {pin item} $plan { buffer_pin $pin }

for {set round 1} {$round <= $max_buffers} {incr round} {
    set more {}
    set gain_values {}
    dict for {pin item} $plan {
        lassign $item start_slack setup
        set func_start [expr {[dict exists $hold_func $pin] ? [dict get $hold_func $pin] : ""}]
        set now [pin_hold $pin]
        if {$func_start ne ""} {
            set gain [expr {$now - $func_start}]
        } else {
            set gain [expr {[dict get $buffers_at $pin] * 5.0}]
        }
        lappend gain_values [expr {$gain / [dict get $buffers_at $pin]}]
        set shift_now [expr {[dict exists $hold_shift $pin] ? [dict get $hold_shift $pin] + $gain : 1e9}]
        set func_now  [expr {$func_start ne "" ? $now : 1e9}]
        set low [expr {min($func_now, $shift_now)}]
        dict set gains $pin [list $gain $low]
        if {$low >= $target} continue
        if {[dict get $buffers_at $pin] >= $max_buffers} continue
        if {$setup - $setup_cost * ([dict get $buffers_at $pin] + 1) < $setup_floor} continue
        lappend more $pin
    }
    set gain_values [lsort -real $gain_values]
    say [format "round %d: %d buffers in, gain a buffer min %.1f median %.1f ps, %d endpoints still under %.1f ps" \
        $round [llength $added] [lindex $gain_values 0] [lindex $gain_values [expr {[llength $gain_values] / 2}]] \
        [llength $more] $target]
    if {![llength $more] || $round == $max_buffers} break
    foreach pin $more { buffer_pin $pin }
}

set left {}
dict for {pin item} $gains {
    lassign $item gain low
    if {$low < $target} {
        lappend left $pin
        say [format "still under the target: %s estimate %.2f ps with %d buffers" $pin $low [dict get $buffers_at $pin]]
    }
}

# Each endpoint with its buffers and the estimate of this session
set channel [open $build/reports/hold_margin_buffers.tsv w]
puts $channel "# endpoint\tbuffers\tgain_ps\testimate_ps"
dict for {pin item} $gains {
    lassign $item gain low
    puts $channel [format "%s\t%d\t%.2f\t%.2f" $pin [dict get $buffers_at $pin] $gain $low]
}
close $channel

# ============================================================================
# Placement of the new cells
# ============================================================================

# Release 1.0's cells are locked around legalization and get their own status
# back afterwards
dict for {name status} $statuses {
    set inst [$block findInst $name]
    if {$status eq "PLACED"} { $inst setPlacementStatus LOCKED }
}

global_connect
detailed_placement
if {[catch {check_placement -verbose} message]} { flow_fail "placement is not legal: $message" }
dict for {name status} $statuses {
    [$block findInst $name] setPlacementStatus $status
}

set moved 0
dict for {name place} $places {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} { flow_fail "release 1.0 cell $name is gone" }
    if {[$inst getLocation] ne $place} { incr moved }
}
if {$moved} { flow_fail "$moved release 1.0 cells moved in legalization" }
say [format "new cells %d, release 1.0 cells moved %d" [llength $added] $moved]

# ============================================================================
# Routing
# ============================================================================

# The nets of the new cells: the driver's net, which lost the endpoint, and
# the new nets between the buffers and the endpoints
set touched {}
foreach name $added {
    foreach iterm [[$block findInst $name] getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
        dict set touched [$net getName] $net
    }
}
dict for {name net} $touched {
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
say "rerouting [dict size $touched] nets"
global_route -end_incremental

set_routing_layers -signal M2-M7 -clock M4-M7

# The router can stop with DRT-1231, a pin without an access point, on a
# net that the ECO did not touch (eco1-r3 at an SI pin beside new buffers;
# eco1-r4, with one free site kept beside each new cell, stopped at the same
# pin). The wires of that cell's nets are then destroyed as well and routing
# runs again, at most three times (eco1-r5 reached the end of its third
# attempt, and then stopped on a misquoted report path).
proc route_attempt {attempt} {
    global build
    set log $build/logs/hold_margin_route_$attempt.log
    set route [list detailed_route \
        -output_drc $build/reports/hold_margin.drc.rpt \
        -droute_end_iter 64 \
        -verbose 1]
    set failed [catch { tee -file $log $route } message]
    if {!$failed} { return {} }
    set channel [open $log]
    set text [read $channel]
    close $channel
    set pins [lmap {whole pin} [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $text] {set pin}]
    if {![llength $pins]} { flow_fail "detailed routing failed: $message" }
    return [lsort -unique $pins]
}

for {set attempt 1} {1} {incr attempt} {
    set pins [route_attempt $attempt]
    if {![llength $pins]} break
    if {$attempt == 3} { flow_fail "detailed routing failed three times with DRT-1231 ([join $pins {, }])" }
    foreach pin $pins {
        set inst_name [string range $pin 0 [expr {[string last / $pin] - 1}]]
        set inst [$block findInst $inst_name]
        if {$inst eq "NULL"} { set inst [$block findInst [string map {\\ {}} $inst_name]] }
        if {$inst eq "NULL"} { flow_fail "DRT-1231 names $pin, whose cell is not in the database" }
        set destroyed 0
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
            if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire]; incr destroyed }
            dict set touched [$net getName] $net
        }
        say "routing attempt $attempt: DRT-1231 at $pin; destroyed the wires of $destroyed nets of [$inst getName]"
    }
}

set violations 0
if {[file exists $build/reports/hold_margin.drc.rpt]} {
    set channel [open $build/reports/hold_margin.drc.rpt]
    foreach line [split [read $channel] \n] {
        if {[string match "violation type:*" $line]} { incr violations }
    }
    close $channel
}
say "router violations $violations"
if {$violations} { flow_fail "$violations router violations after the ECO" }

set open_nets 0
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [$net getWire] eq "NULL"} { incr open_nets }
}
say "unrouted nets $open_nets"
if {$open_nets} { flow_fail "$open_nets nets have no wires" }

check_macros
save_stage routed
set channel [open $build/reports/hold_margin_cells.tsv w]
puts $channel "# new cells of the ECO"
foreach name $added { puts $channel $name }
close $channel
set channel [open $build/reports/fillers_start.tsv w]
puts $channel "# fillers of the start database: name master x y orient status"
foreach filler $fillers { puts $channel [join $filler \t] }
close $channel
say "wrote $build/routed.odb, the new cells and the start database's fillers"
close $summary
