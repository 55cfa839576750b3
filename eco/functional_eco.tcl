# ----------------------------------------------------------------------------
# functional_eco.tcl : release 1.2 logic change on the release 1.1 database
# ----------------------------------------------------------------------------

source flow/common.tcl
set ::clock_tree_built 1
set clock_report_procs_only 1
source scripts/clock_report.tcl
package require json

proc setting {name default} {
    expr {[info exists ::env($name)] ? $::env($name) : $default}
}

set start_db    [setting ECO_START build/eco1/final.odb]
set signoff_dir [setting ECO_SIGNOFF build/signoff/dpd_eco1]
set diff_file   [setting ECO_DIFF build/eco2/diff/diff.json]
set chain_dir   [setting ECO_CHAINS build/eco1/reports]
set prefix      [setting ECO_NAME eco2]

file mkdir $build/reports $build/logs
set summary [open $build/reports/functional_eco.txt w]
proc say {line} {
    puts "FLOW: $line"
    puts $::summary $line
    flush $::summary
}

# ============================================================================
# Database, parasitics and constraints at the slow corner
# ============================================================================

# The clock insertion that the new flops must match is the slow corner's
read_libraries slow
read_db $start_db
read_spef -corner slow $signoff_dir/parasitics/SS.spef
read_constraints $func_sdc
set_flow_rc
set_flow_dont_use
set_operating_conditions -analysis_type on_chip_variation

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]

set channel [open $diff_file]
set diff [json::json2dict [read $channel]]
close $channel
say [format "start %s, difference %s: %d changed points, %d new registers, %d cone cells" \
    $start_db $diff_file [llength [dict get $diff changed]] [llength [dict get $diff new_registers]] \
    [llength [dict get $diff cells]]]
foreach point [dict get $diff undecided] { say "not proved equal, copied as changed: $point" }

# Register names of the database, without the suffix that synthesis appends
proc base_name {name} {
    regsub {\$_[A-Z0-9_]+_$} [string map {\\ {}} $name] {} base
    return $base
}
set by_register {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [regexp {^(SDF|DFF|DLL|DHL|ICG)} [$master getName]]} {
        dict set by_register [base_name [$inst getName]] $inst
    }
}

proc db_name {name} {
    string map {[ \\[ ] \\]} $name
}

# The stitch report names some cells with escaped brackets and some without
proc find_inst {name} {
    set inst [$::block findInst $name]
    if {$inst eq "NULL"} { set inst [$::block findInst [db_name [string map {\\ {}} $name]]] }
    if {$inst eq "NULL"} { set inst [$::block findInst [string map {\\ {}} $name]] }
    if {$inst eq "NULL"} { flow_fail "cell $name is not in the database" }
    return $inst
}

# ============================================================================
# Fill and start state
# ============================================================================

set fillers {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "CORE_SPACER"} continue
    lappend fillers [list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] \
        [$inst getOrient] [$inst getPlacementStatus]]
}
remove_fillers
say "removed [llength $fillers] fillers"

set statuses {}
set places {}
foreach inst [$block getInsts] {
    dict set statuses [$inst getName] [$inst getPlacementStatus]
    dict set places [$inst getName] [$inst getLocation]
}

global_route -start_incremental

# ============================================================================
# Nets of the new netlist in the database
# ============================================================================

set added {}
set new_nets {}
set touched {}
proc touch {net} {
    if {$net ne "NULL"} { dict set ::touched [$net getName] $net }
}

proc output_net {inst pin} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} { flow_fail "[$inst getName] has no pin $pin" }
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $::block "$::prefix\_net_[$::block makeNewNetName]"]
        $iterm connect $net
    }
    return $net
}

# The input buffer that the flow put behind a port, else the port's own net
proc port_net {bit} {
    set bterm [$::block findBTerm [db_name $bit]]
    if {$bterm eq "NULL"} { set bterm [$::block findBTerm $bit] }
    if {$bterm eq "NULL"} { flow_fail "port $bit is not in the database" }
    set net [$bterm getNet]
    set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    if {[llength $loads] == 1} {
        set inst [[lindex $loads 0] getInst]
        if {[string match "BUF*" [[$inst getMaster] getName]]} { return [[$inst findITerm Y] getNet] }
    }
    return $net
}

set ties {}
proc constant_net {value} {
    if {[dict exists $::ties $value]} { return [dict get $::ties $value] }
    set master [$::db findMaster [expr {$value ? "TIEHIx1_ASAP7_75t_L" : "TIELOx1_ASAP7_75t_L"}]]
    set inst [odb::dbInst_create $::block $master "$::prefix\_tie$value"]
    lappend ::added [$inst getName]
    set net [output_net $inst [expr {$value ? "H" : "L"}]]
    dict set ::ties $value $net
    return $net
}

# New registers first, so that cones can name their outputs
set scan_enable [[$block findBTerm scan_en] getNet]
set new_flops {}
foreach entry [dict get $diff new_registers] {
    set register [dict get $entry register]
    if {![regexp {^DFF([HL])QNx\d+_ASAP7_75t_([A-Z]+)$} [dict get $entry master] -> edge vt]} {
        flow_fail "new register $register is a [dict get $entry master], which has no scan twin"
    }
    set master [$db findMaster SDF${edge}x1_ASAP7_75t_$vt]
    set inst [odb::dbInst_create $block $master [db_name [dict get $entry instance]]]
    [$inst findITerm SE] connect $scan_enable
    output_net $inst QN
    dict set by_register $register $inst
    lappend added [$inst getName]
    lappend new_flops $register
}

proc reference_net {reference} {
    switch -- [dict get $reference kind] {
        net {
            set name [dict get $reference name]
            if {![dict exists $::new_nets $name]} {
                dict set ::new_nets $name [odb::dbNet_create $::block "$::prefix\_net_[$::block makeNewNetName]"]
            }
            return [dict get $::new_nets $name]
        }
        cell {
            set register [dict get $reference register]
            if {![dict exists $::by_register $register]} { flow_fail "register $register is not in the database" }
            set inst [dict get $::by_register $register]
            set pin [dict get $reference pin]
            if {[[$inst getMaster] isBlock]} { set pin "$pin\[[dict get $reference bit]\]" }
            return [output_net $inst $pin]
        }
        port     { return [port_net [dict get $reference bit]] }
        constant { return [constant_net [dict get $reference value]] }
    }
    flow_fail "unknown reference $reference"
}

# ============================================================================
# Cones of the changed and new registers
# ============================================================================

set cone_cells 0
foreach cell [dict get $diff cells] {
    set master [$db findMaster [dict get $cell master]]
    if {$master eq "NULL"} { flow_fail "no master [dict get $cell master]" }
    set inst [odb::dbInst_create $block $master "$prefix\_cell_$cone_cells"]
    incr cone_cells
    lappend added [$inst getName]
    dict for {pin reference} [dict get $cell pins] {
        set net [reference_net $reference]
        [$inst findITerm $pin] connect $net
        touch $net
    }
}
say "cone cells copied: $cone_cells"

# Changed registers: the D pin moves to the new cone
set old_drivers {}
foreach entry [dict get $diff changed] {
    if {![dict exists $entry register]} { flow_fail "a changed output port needs a hand edit: $entry" }
    set register [dict get $entry register]
    set pin [dict get $entry pin]
    if {$pin eq "CLK"} { flow_fail "the clock of $register changed" }
    set inst [dict get $by_register $register]
    set iterm [$inst findITerm $pin]
    set old [$iterm getNet]
    touch $old
    lappend old_drivers $old
    $iterm disconnect
    set net [reference_net [dict get $entry source]]
    $iterm connect $net
    touch $net
    say "changed: [$inst getName]/$pin"
}

# New registers: D from the cone, the rest below
foreach entry [dict get $diff new_registers] {
    set inst [dict get $by_register [dict get $entry register]]
    dict for {pin reference} [dict get $entry pins] {
        if {$pin eq "CLK"} continue
        set net [reference_net $reference]
        [$inst findITerm $pin] connect $net
        touch $net
    }
    touch [[$inst findITerm QN] getNet]
}

# ============================================================================
# Sweep
# ============================================================================

# Gates whose outputs no longer reach a load go, repeatedly, back from the
# old D nets
proc drives_nothing {inst} {
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal]} continue
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        if {[llength [$net getBTerms]]} { return 0 }
        foreach other [$net getITerms] {
            if {[$other isInputSignal]} { return 0 }
        }
    }
    return 1
}

set removed {}
set candidates [lmap net $old_drivers {$net getName}]
while {[llength $candidates]} {
    set next {}
    foreach net_name $candidates {
        set net [$block findNet $net_name]
        if {$net eq "NULL"} continue
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            set master [$inst getMaster]
            if {[$master isBlock] || [regexp {^(SDF|DFF|DLL|DHL|ICG|TAP)} [$master getName]]} continue
            if {![drives_nothing $inst]} continue
            set inst_name [$inst getName]
            foreach input [$inst getITerms] {
                set input_net [$input getNet]
                if {$input_net eq "NULL" || [$input_net getSigType] in {POWER GROUND}} continue
                if {[$input isInputSignal]} { lappend next [$input_net getName]; touch $input_net }
            }
            set output_nets {}
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend output_nets [$output getNet] }
            }
            set box [$inst getBBox]
            lappend removed [list $inst_name [$master getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            odb::dbInst_destroy $inst
            foreach output_net $output_nets {
                if {![llength [$output_net getITerms]] && ![llength [$output_net getBTerms]]} {
                    dict unset touched [$output_net getName]
                    odb::dbNet_destroy $output_net
                }
            }
            dict unset statuses $inst_name
            dict unset places $inst_name
            break
        }
    }
    set candidates [lsort -unique $next]
}
say "cells removed as unloaded: [llength $removed]"
foreach item $removed { say "removed: [lindex $item 0] ([lindex $item 1])" }

# ============================================================================
# Clock leaves
# ============================================================================

# Clock insertion of every register sink at the slow corner
sta::worst_slack_cmd max
set register_latency {}
set leaf_sinks {}
foreach pin [all_registers -clock_pins] {
    set inst [sta::sta_to_db_inst [$pin instance]]
    if {[$inst getMaster] eq "NULL" || [[$inst getMaster] isBlock]} continue
    set latencies [clock_report::pin_latencies $pin slow]
    if {[dict size $latencies] != 1} continue
    set net [[$inst findITerm CLK] getNet]
    if {$net eq "NULL"} continue
    set clock [lindex [dict keys $latencies] 0]
    set latency [lindex [dict values $latencies] 0]
    dict set register_latency [$inst getName] [list $clock $latency]
    dict lappend leaf_sinks [$net getName] [list $clock $latency $inst]
}

proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Where a new cell belongs: the mean of the cells that share its nets
proc neighbour_centre {inst} {
    set points {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
        if {[$net getName] eq [$::scan_enable getName]} continue
        foreach other [$net getITerms] {
            set other_inst [$other getInst]
            if {$other_inst eq $inst || [dict exists $::unplaced [$other_inst getName]]} continue
            lappend points [centre $other_inst]
        }
        foreach bterm [$net getBTerms] {
            foreach pin [$bterm getBPins] {
                set box [$pin getBBox]
                lappend points [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
            }
        }
    }
    if {![llength $points]} { return {} }
    set sx 0
    set sy 0
    foreach point $points { lassign $point x y; incr sx $x; incr sy $y }
    list [expr {$sx / [llength $points]}] [expr {$sy / [llength $points]}]
}

# Cells are placed from their placed neighbours inward, a few passes
set unplaced {}
foreach name $added { dict set unplaced $name 1 }
for {set pass 0} {$pass < 8 && [dict size $unplaced]} {incr pass} {
    foreach name [dict keys $unplaced] {
        set inst [$block findInst $name]
        set point [neighbour_centre $inst]
        if {![llength $point]} continue
        lassign $point x y
        $inst setLocation [expr {$x - [[$inst getMaster] getWidth] / 2}] [expr {$y - [[$inst getMaster] getHeight] / 2}]
        $inst setPlacementStatus PLACED
        dict unset unplaced $name
    }
}
if {[dict size $unplaced]} { flow_fail "no place found for [dict keys $unplaced]" }

# Domain of each new flop from the 1.2 netlist's clock net, and the mean
# insertion of that domain's registers
set root_clock {clk_f_root clk_f aclk_root aclk clk_h clk_h clk_q clk_q}

# In the synthesized netlist clk_h and clk_q are the outputs of the root
# clock gates, which the difference names as cells
set root_gate {u_clock_reset.u_gate_h.u_cell clk_h u_clock_reset.u_gate_q.u_cell clk_q}
proc domain_mean {clock} {
    set sum 0.0
    set count 0
    dict for {name item} $::register_latency {
        lassign $item found latency
        if {$found ne $clock} continue
        set sum [expr {$sum + $latency}]
        incr count
    }
    if {!$count} { flow_fail "no register of $clock has a clock arrival" }
    expr {$sum / $count}
}

# A leaf is a net that drives register clock pins of one domain. Among the
# leaves within reach, the one whose registers' mean insertion lies nearest
# the domain mean is taken, so that the new flop sits inside its domain's
# spread and beside its crossing partners, not merely at the nearest leaf.
set reach [expr {30 * $dbu}]
set new_domain {}
set leaf_report [open $build/reports/clock_leaves.tsv w]
puts $leaf_report "# flop\tclock\tleaf\tleaf_sinks\tdistance_um\tleaf_mean_ps\tdomain_mean_ps"
foreach entry [dict get $diff new_registers] {
    set register [dict get $entry register]
    set inst [dict get $by_register $register]
    set clock_reference [dict get $entry pins CLK]
    set kind [dict get $clock_reference kind]
    if {$kind eq "net" && [dict exists $root_clock [dict get $clock_reference name]]} {
        set clock [dict get $root_clock [dict get $clock_reference name]]
    } elseif {$kind eq "cell" && [dict get $clock_reference pin] eq "GCLK"
              && [dict exists $root_gate [dict get $clock_reference register]]} {
        set clock [dict get $root_gate [dict get $clock_reference register]]
    } else {
        flow_fail "new register $register has clock $clock_reference, which is no root"
    }
    set mean [domain_mean $clock]
    lassign [centre $inst] fx fy
    set best ""
    set best_cost 1e18
    dict for {leaf sinks} $leaf_sinks {
        set clocks [lsort -unique [lmap sink $sinks {lindex $sink 0}]]
        if {$clocks ne [list $clock]} continue
        set sum 0.0
        set distance 1e18
        foreach sink $sinks {
            set sum [expr {$sum + [lindex $sink 1]}]
            lassign [centre [lindex $sink 2]] sx sy
            set distance [expr {min($distance, hypot($sx - $fx, $sy - $fy))}]
        }
        if {$distance > $reach} continue
        set leaf_mean [expr {$sum / [llength $sinks]}]
        set cost [expr {abs($leaf_mean - $mean) + 0.1 * $distance / $dbu}]
        if {$cost < $best_cost} {
            set best_cost $cost
            set best [list $leaf $leaf_mean $distance [llength $sinks]]
        }
    }
    if {$best eq ""} { flow_fail "no $clock leaf within [expr {$reach / $dbu}] um of $register" }
    lassign $best leaf leaf_mean distance count
    set net [$block findNet $leaf]
    [$inst findITerm CLK] connect $net
    touch $net
    puts $leaf_report [format "%s\t%s\t%s\t%d\t%.1f\t%.1f\t%.1f" [$inst getName] $clock $leaf $count \
        [expr {$distance / $dbu}] $leaf_mean $mean]
    say [format "clock: %s on %s leaf %s (%d sinks, %.1f um, mean %.1f ps, domain %.1f ps)" \
        [$inst getName] $clock $leaf $count [expr {$distance / $dbu}] $leaf_mean $mean]
    dict set new_domain [$inst getName] $clock
}
close $leaf_report

# ============================================================================
# Scan chains
# ============================================================================

# The start database's stitch order: chain position kind clock instance
set order {}
set channel [open $chain_dir/scan_order.txt]
while {[gets $channel line] >= 0} {
    if {$line eq "" || [string index $line 0] eq "#"} continue
    lassign [regexp -all -inline {\S+} $line] chain position kind clock instance
    dict lappend order $chain [list $kind $clock $instance]
}
close $channel

# Each new flop follows the nearest flop of its own clock in a chain that
# goes on past it, so that no chain ends on a new synchronizer stage and no
# lockup latch is needed. It takes over the scan input of the element after
# that flop, whose net may pass repair buffers, and drives that element.
# A chain takes a new flop only while it stays within 1% of the final mean
# length, since shift time follows the longest chain.
proc chain_flops {elements} {
    llength [lsearch -all -index 0 $elements flop]
}
set flops_before 0
dict for {chain elements} $order { incr flops_before [chain_flops $elements] }
set chain_cap [expr {int(floor(1.01 * ($flops_before + [dict size $new_domain]) / double([dict size $order])))}]
say "scan: at most $chain_cap flops in a chain"

foreach name [lsort [dict keys $new_domain]] {
    set inst [$block findInst $name]
    set clock [dict get $new_domain $name]
    lassign [centre $inst] fx fy
    set best ""
    set best_distance 1e18
    dict for {chain elements} $order {
        if {[chain_flops $elements] >= $chain_cap} continue
        set count [llength $elements]
        for {set index 0} {$index < $count - 1} {incr index} {
            lassign [lindex $elements $index] kind element_clock element
            if {$kind ne "flop" || $element_clock ne $clock} continue
            lassign [centre [find_inst $element]] sx sy
            set distance [expr {hypot($sx - $fx, $sy - $fy)}]
            if {$distance < $best_distance} {
                set best_distance $distance
                set best [list $chain $index $element]
            }
        }
    }
    if {$best eq ""} { flow_fail "no $clock flop in any chain for $name" }
    lassign $best chain index before
    set elements [dict get $order $chain]
    lassign [lindex $elements [expr {$index + 1}]] next_kind next_clock next_name
    set next [find_inst $next_name]
    set scan_pin [$next findITerm [expr {$next_kind eq "lockup" ? "D" : "SI"}]]
    set scan_net [$scan_pin getNet]
    if {$scan_net eq "NULL"} { flow_fail "[$next getName] has no scan input net" }
    $scan_pin disconnect
    $scan_pin connect [[$inst findITerm QN] getNet]
    [$inst findITerm SI] connect $scan_net
    touch $scan_net

    # The scan enable from the leaf of its buffer tree that serves the flop
    # before it; the port's own net drives only the tree (eco2-r1 tied the
    # new flops to it and broke the slew limit at their SE pins)
    set enable [[[find_inst $before] findITerm SE] getNet]
    [$inst findITerm SE] disconnect
    [$inst findITerm SE] connect $enable
    touch $enable
    dict set order $chain [linsert $elements [expr {$index + 1}] [list flop $clock $name]]
    say [format "scan: %s into chain %d after %s (%.1f um), before %s" $name $chain $before \
        [expr {$best_distance / $dbu}] $next_name]
}

# Chain reports in the format of the flow's stitch stage
set lengths {}
set order_report [open $build/reports/scan_order.txt w]
puts $order_report "# chain position kind clock instance"
set chain_report [open $build/reports/scan_chains.txt w]
foreach chain [lsort -integer [dict keys $order]] {
    set elements [dict get $order $chain]
    set clocks {}
    set flops 0
    set position 0
    foreach element $elements {
        lassign $element kind clock instance
        puts $order_report [format "%d %d %s %s %s" $chain $position $kind $clock $instance]
        incr position
        if {$kind eq "flop"} {
            incr flops
            if {[lindex $clocks end] ne $clock} { lappend clocks $clock }
        }
    }
    set flop_names [lmap element $elements {expr {[lindex $element 0] eq "flop" ? [lindex $element 2] : [continue]}}]
    puts $chain_report [format "chain %d  clock %s  length %5d  first %s  last %s" $chain [join $clocks +] \
        $flops [lindex $flop_names 0] [lindex $flop_names end]]
    lappend lengths $flops
}
close $order_report
close $chain_report
set mean [expr {[tcl::mathop::+ {*}$lengths] / double([llength $lengths])}]
set spread [expr {100.0 * ([tcl::mathfunc::max {*}$lengths] - $mean) / $mean}]
say [format "chains: lengths %s, longest %.2f%% over the mean" [join $lengths /] $spread]
if {$spread > 1.0} { flow_fail "a chain is more than 1% over the mean" }

# ============================================================================
# Placement of the new cells
# ============================================================================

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
    if {$inst eq "NULL"} { flow_fail "release 1.1 cell $name is gone" }
    if {[$inst getLocation] ne $place} { incr moved }
}
if {$moved} { flow_fail "$moved release 1.1 cells moved in legalization" }
say [format "new cells %d, removed %d, release 1.1 cells moved %d" [llength $added] [llength $removed] $moved]

# ============================================================================
# Timing of the new logic before routing
# ============================================================================

# The new nets have no parasitics yet; sign-off's run on the routed round
# gives the figures of record
set ends {}
foreach entry [dict get $diff changed] {
    lappend ends [get_pins "[[dict get $by_register [dict get $entry register]] getName]/[dict get $entry pin]"]
}
foreach register $new_flops {
    lappend ends [get_pins [[dict get $by_register $register] getName]/D]
}
set worst 1e9
foreach end $ends {
    set slack [get_property $end slack_max]
    if {$slack ne "INF" && $slack < $worst} { set worst $slack }
}
say [format "setup at the new and changed D pins before routing: worst %.1f ps at SS" $worst]
report_checks -path_delay max -through [get_pins -of_objects [get_nets -quiet "$prefix\_net_*"]] \
    -group_path_count 5 -format full_clock_expanded > $build/reports/functional_paths.txt

# ============================================================================
# Routing
# ============================================================================

dict for {name net} $touched {
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
say "rerouting [dict size $touched] nets"
global_route -end_incremental

set_routing_layers -signal M2-M7 -clock M4-M7

# DRT-1231 at an untouched pin beside new cells: the wires of that cell's
# nets are destroyed too and routing runs again, as in release 1.1's ECO
proc route_attempt {attempt} {
    global build
    set log $build/logs/functional_route_$attempt.log
    set route [list detailed_route -output_drc $build/reports/functional.drc.rpt -droute_end_iter 64 -verbose 1]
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
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
            if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
        }
        say "routing attempt $attempt: DRT-1231 at $pin"
    }
}

set violations 0
if {[file exists $build/reports/functional.drc.rpt]} {
    set channel [open $build/reports/functional.drc.rpt]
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

# ============================================================================
# Fill where removed cells stood
# ============================================================================

# eco/fill.tcl puts back the start database's fillers; the sites of removed
# cells that no new cell took get new fillers here
set taken {}
foreach name $added {
    set box [[$block findInst $name] getBBox]
    dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
}
set narrow [$db findMaster FILLERxp5_ASAP7_75t_L]
set site [$narrow getWidth]
set gap_fillers 0
foreach item $removed {
    lassign $item name master x0 y0 x1 y1
    for {set at $x0} {$at < $x1} {incr at $site} {
        set free 1
        if {[dict exists $taken $y0]} {
            foreach span [dict get $taken $y0] {
                lassign $span a b
                if {$a < $at + $site && $at < $b} { set free 0 }
            }
        }
        if {!$free} continue
        set row [lindex [lmap r [$block getRows] {expr {[[$r getBBox] yMin] == $y0 ? $r : [continue]}}] 0]
        set filler [odb::dbInst_create $block $narrow "$prefix\_gap_filler_$gap_fillers"]
        $filler setOrient [$row getOrient]
        $filler setLocation $at $y0
        $filler setPlacementStatus PLACED
        incr gap_fillers
    }
}
say "gap fillers $gap_fillers"

check_macros
save_stage routed

# The files that eco/fill.tcl reads
set channel [open $build/reports/hold_margin_cells.tsv w]
puts $channel "# new cells of the functional ECO"
foreach name $added { puts $channel $name }
close $channel
file copy -force $build/reports/hold_margin_cells.tsv $build/reports/functional_cells.tsv
set channel [open $build/reports/fillers_start.tsv w]
puts $channel "# fillers of the start database: name master x y orient status"
foreach filler $fillers { puts $channel [join $filler \t] }
close $channel
set channel [open $build/reports/functional_removed.tsv w]
puts $channel "# cells removed as unloaded: name master"
foreach item $removed { puts $channel "[lindex $item 0]\t[lindex $item 1]" }
close $channel
say "wrote $build/routed.odb, the new and removed cells and the start database's fillers"
close $summary
