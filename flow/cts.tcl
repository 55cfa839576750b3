# ----------------------------------------------------------------------------
# cts.tcl : clock trees balanced to the insertion targets
# ----------------------------------------------------------------------------

source flow/common.tcl
set clock_report_procs_only 1
source scripts/clock_report.tcl

# The trees are built and measured at the slow corner alone, where the
# insertion targets apply
clock_report::load_corner $build/detail_place.odb slow
estimate_parasitics -placement

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ============================================================================
# Tree queries and edits
# ============================================================================

proc sta_pin {iterm} {
    return [sta::find_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
}

proc iterm_name {iterm} {
    return [get_full_name [sta_pin $iterm]]
}

proc iterm_location {iterm} {
    set box [$iterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc is_clock_buffer {inst} {
    set master [[$inst getMaster] getName]
    return [expr {[string match {BUF*} $master] || [string match {CKINV*} $master] || [string match {INV*} $master]}]
}

proc driven_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { return [$iterm getNet] }
    }
    return NULL
}

# The net where a clock's tree starts: from the clock's source through the
# single-load root cell (the scan multiplexer) to the first net that fans out
proc root_net {clock} {
    set source [lindex [get_property [get_clocks $clock] sources] 0]
    if {[get_property $source is_port]} {
        set net [[[ord::get_db_block] findBTerm [get_full_name $source]] getNet]
    } else {
        set net [[sta::sta_to_db_pin $source] getNet]
    }
    while {[llength [$net getITerms]] == 1} {
        set load [lindex [$net getITerms] 0]
        if {![$load isInputSignal] || [driven_net [$load getInst]] eq "NULL"} break
        set net [driven_net [$load getInst]]
    }
    return $net
}

# Nets below a tree net, through clock buffers and inverters
proc tree_nets {net} {
    set found [list $net]
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal] || ![is_clock_buffer [$iterm getInst]]} continue
        set output [driven_net [$iterm getInst]]
        if {$output ne "NULL"} { lappend found {*}[tree_nets $output] }
    }
    return $found
}

# The net that feeds the buffer driving a tree net, NULL at a root
proc parent_net {net} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![is_clock_buffer [$driver getInst]]} { return NULL }
    foreach iterm [[$driver getInst] getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { return [$iterm getNet] }
    }
    return NULL
}

proc ancestor_net {net levels} {
    for {set i 0} {$i < $levels} {incr i} {
        set parent [parent_net $net]
        if {$parent eq "NULL"} break
        set net $parent
    }
    return $net
}

# Leaf nets drive register clock pins
set register_clock_pins {}
foreach pin [all_registers -clock_pins] { dict set register_clock_pins [get_full_name $pin] 1 }

proc is_leaf {net} {
    global register_clock_pins
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [dict exists $register_clock_pins [iterm_name $iterm]]} { return 1 }
    }
    return 0
}

# A buffer that takes the given loads off their net and drives them from a
# new one; its input joins the given net. Returns the buffer's input pin.
set clock_buffer_count 0
proc add_clock_buffer {cell net loads x y prefix} {
    global clock_buffer_count
    set block  [ord::get_db_block]
    set name   ${prefix}_[incr clock_buffer_count]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $cell] $name]
    set output [odb::dbNet_create $block ${name}_net]
    $output setSigType CLOCK
    foreach load $loads {
        $load disconnect
        $load connect $output
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $output
    $buffer setLocation [expr {round($x)}] [expr {round($y)}]
    $buffer setPlacementStatus PLACED
    return [$buffer findITerm A]
}

# Undoes add_clock_buffer
proc remove_clock_buffer {input} {
    set buffer [$input getInst]
    set net    [$input getNet]
    set output [driven_net $buffer]
    foreach iterm [$output getITerms] {
        if {[$iterm isInputSignal]} {
            $iterm disconnect
            $iterm connect $net
        }
    }
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $output
}

# Removes a clock buffer left without loads, and its parent if that empties
proc remove_unloaded {net} {
    set block [ord::get_db_block]
    set driver [$net getFirstOutput]
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} return
    }
    if {$driver eq "NULL" || ![is_clock_buffer [$driver getInst]]} return
    set parent [parent_net $net]
    odb::dbInst_destroy [$driver getInst]
    odb::dbNet_destroy $net
    if {$parent ne "NULL"} { remove_unloaded $parent }
}

proc centroid {iterms} {
    set x 0.0
    set y 0.0
    foreach iterm $iterms {
        lassign [iterm_location $iterm] pin_x pin_y
        set x [expr {$x + $pin_x}]
        set y [expr {$y + $pin_y}]
    }
    return [list [expr {$x / [llength $iterms]}] [expr {$y / [llength $iterms]}]]
}

proc update_clock_timing {} {
    estimate_parasitics -placement
    set_propagated_clock [all_clocks]
    return [clock_report::sinks slow]
}

# ============================================================================
# Roots
# ============================================================================

set tree_clocks {clk_f clk_h clk_q aclk}
set roots {}
foreach clock $tree_clocks {
    dict set roots $clock [[root_net $clock] getName]
    puts "FLOW: $clock tree starts at net [dict get $roots $clock]"
}

# The root multiplexers and ICGs stay where placement put them; the tree
# builder would otherwise move them to the middle of their sinks.
set root_cells {}
foreach clock $tree_clocks {
    set driver [[[$block findNet [dict get $roots $clock]] getFirstOutput] getInst]
    lappend root_cells $driver
    $driver setPlacementStatus FIRM
}

# ============================================================================
# Trees
# ============================================================================

# The tree builder gives macros a tree of their own, which clocked the RAMs
# well apart from their registers. Their clock pins are taken off before the
# trees are built and put on the register trees after.
set ram_clocks {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || ![$iterm isInputSignal] || ![sta::is_clock [sta_pin $iterm]]} continue
        lappend ram_clocks [list $iterm [$net getName]]
        $iterm disconnect
    }
}
puts "FLOW: [llength $ram_clocks] RAM clock pins taken off their nets"

clock_tree_synthesis \
    -root_buf BUFx12_ASAP7_75t_L \
    -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
    -sink_clustering_enable \
    -repair_clock_nets \
    -apply_ndr none

foreach cell $root_cells { $cell setPlacementStatus PLACED }

# The root ICGs of clk_h and clk_q hang straight on the clk_f root net, so
# that their trees start one ICG after clk_f's. The tree builder's buffers
# in front of them are left without loads and removed.
set master_root [$block findNet [dict get $roots clk_f]]
foreach clock {clk_h clk_q} {
    set gate [[[$block findNet [dict get $roots $clock]] getFirstOutput] getInst]
    foreach iterm [$gate getITerms] {
        set net [$iterm getNet]
        if {![$iterm isInputSignal] || $net eq "NULL" || ![sta::is_clock [sta_pin $iterm]]} continue
        if {$net eq $master_root} continue
        $iterm disconnect
        $iterm connect $master_root
        remove_unloaded $net
        puts "FLOW: [$gate getName]/[[$iterm getMTerm] getName] on [$master_root getName]"
    }
}

# ============================================================================
# RAMs on the register trees
# ============================================================================

# Each RAM clock pin (25 fF) gets a buffer of its own beside it, fed from the
# net above the nearest leaf, so that it sits at a leaf's depth. A pin far
# from that net's driver gets a repeater every max_hang and is fed one level
# higher for each. A RAM behind a gate with no other sinks is fed from the
# gate, whose ICGx1 is too weak for the pin.
set max_hang 40.0
foreach item $ram_clocks {
    lassign $item iterm net_name
    set net [$block findNet $net_name]
    lassign [iterm_location $iterm] pin_x pin_y

    set leaf NULL
    set best 1e30
    foreach candidate [tree_nets $net] {
        if {![is_leaf $candidate]} continue
        lassign [iterm_location [$candidate getFirstOutput]] x y
        set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        if {$distance < $best} {
            set leaf $candidate
            set best $distance
        }
    }
    set feed [expr {$leaf eq "NULL" ? $net : [ancestor_net $leaf 1]}]
    for {set levels 1} {1} {incr levels} {
        lassign [iterm_location [$feed getFirstOutput]] feed_x feed_y
        set distance [expr {double(abs($feed_x - $pin_x) + abs($feed_y - $pin_y)) / $dbu}]
        set repeaters [expr {max(0, int(ceil($distance / $max_hang)) - 1)}]
        if {$repeaters < $levels || [parent_net $feed] eq "NULL"} break
        set feed [parent_net $feed]
    }
    $iterm connect $feed
    set load [add_clock_buffer BUFx8_ASAP7_75t_L $feed [list $iterm] $pin_x $pin_y ram_clock]
    for {set i 1} {$i <= $repeaters} {incr i} {
        set fraction [expr {double($i) / ($repeaters + 1)}]
        set load [add_clock_buffer BUFx8_ASAP7_75t_L $feed [list $load] \
            [expr {$pin_x + $fraction * ($feed_x - $pin_x)}] [expr {$pin_y + $fraction * ($feed_y - $pin_y)}] ram_clock]
    }
    puts [format "FLOW: %s fed from %s, %.1f um away, %d repeaters" \
        [iterm_name $iterm] [$feed getName] $distance $repeaters]
}

# ============================================================================
# Gated branches
# ============================================================================

# The tree builder balances a gate's branch only coarsely against the free
# registers. A gate whose sinks come late is moved up the tree, one level
# for every stage_delay that they lag, and one whose sinks come early gets
# a buffer in front for every stage_delay that they lead.
set stage_delay 30.0
set sinks [update_clock_timing]

proc subtree_mean {sinks net} {
    set values {}
    foreach tree_net [tree_nets $net] {
        foreach iterm [$tree_net getITerms] {
            if {![$iterm isInputSignal]} continue
            set instance [get_full_name [[sta_pin $iterm] instance]]
            if {[clock_report::sink_clock $sinks $instance] ne ""} {
                lappend values [clock_report::sink_latency $sinks $instance]
            }
        }
    }
    if {![llength $values]} { return "" }
    return [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
}

foreach clock {clk_f clk_h clk_q} {
    set domain_mean [lindex [clock_report::domain_statistics $sinks registers $clock] 1]
    foreach net [tree_nets [$block findNet [dict get $roots $clock]]] {
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {![$iterm isInputSignal] || [is_clock_buffer $inst] || $inst in $root_cells} continue
            if {![string match ICG* [[$inst getMaster] getName]] || [[$iterm getMTerm] getName] ne "CLK"} continue
            set gated_mean [subtree_mean $sinks [driven_net $inst]]
            if {$gated_mean eq ""} continue
            set levels [expr {int(round(($gated_mean - $domain_mean) / $stage_delay))}]
            puts [format "FLOW: gate %s sinks at %.1f ps against %.1f, %+d levels" \
                [$inst getName] $gated_mean $domain_mean $levels]
            if {$levels > 0} {
                $iterm disconnect
                $iterm connect [ancestor_net $net $levels]
            }
            set load $iterm
            for {set i $levels} {$i < 0} {incr i} {
                set load [add_clock_buffer BUFx4_ASAP7_75t_L $net [list $load] {*}[iterm_location $load] gate_delay]
            }
        }
    }
}

# ============================================================================
# Crossing registers
# ============================================================================

# The clk_h and clk_q targets lie 70 ps after clk_f's, so registers on a
# crossing are pulled together. Where a pair would end more than
# crossing_goal apart at the target means, the clk_f register is delayed by
# a buffer of its own, twice at most. Feeding the clk_h and clk_q registers
# from a level higher was tried as well; the extra loads on the upper nets
# slowed their other branches, and clk_h spread over 100 ps.

# The placement estimate on M5 reads the trees later than extraction of the
# routed database. On the routing trial (run route-t1 in runs/runs.rst) the
# same final database read 370 against 339 ps on clk_f, 468 against 433 on
# clk_h and 468 against 441 on clk_q, and a crossing pair 96 against 91 ps.
# The trees are therefore built to estimated means that land near the
# targets once routed, and the crossing goal and skew limit are scaled
# alike.
set routed_ratio  0.905
set crossing_goal [expr {55.0 / $routed_ratio}]
array set targets {clk_f 387 clk_h 464 clk_q 447}

# In shift every tree hangs on scan_clk, and an aclk tree 250 ps shorter
# than clk_h's took about 2,100 hold buffers on the aclk to clk_h paths. The
# aclk tree is built to the clk_h mean instead, which costs a dozen root
# buffers; its ports are timed against its own mean.
set targets(aclk) $targets(clk_h)

proc predicted_latency {sinks means instance} {
    global targets
    set clock [clock_report::sink_clock $sinks $instance]
    return [expr {[clock_report::sink_latency $sinks $instance] - [dict get $means $clock] + $targets($clock)}]
}

proc domain_means {sinks} {
    set means {}
    foreach clock {clk_f clk_h clk_q aclk} {
        dict set means $clock [lindex [clock_report::domain_statistics $sinks registers $clock] 1]
    }
    return $means
}

# A clk_f register is delayed only while it stays within late_window of the
# domain's mean, and one on a port path within port_window, because sign-off
# holds port registers to 5% of the period around the mean.
set late_window 55.0
set port_window 30.0
set port_registers {}
foreach end [find_timing_paths -from [all_inputs -no_clocks] -path_delay max \
        -group_path_count 100000 -endpoint_path_count 1 -slack_max 1e30] {
    if {![$end is_path_delay]} { dict set port_registers [get_full_name [[get_property $end endpoint] instance]] 1 }
}
foreach end [find_timing_paths -to [all_outputs] -path_delay max \
        -group_path_count 100000 -endpoint_path_count 10 -slack_max 1e30] {
    if {![$end is_path_delay]} { dict set port_registers [get_full_name [[get_property $end startpoint] instance]] 1 }
}
puts "FLOW: [dict size $port_registers] registers on port paths"

# clk_f registers of pairs wider than the goal that may still be delayed
proc wide_pair_sinks {sinks} {
    global crossing_goal targets port_registers stage_delay port_window late_window
    set means [domain_means $sinks]
    set found {}
    foreach pair {{clk_f clk_h} {clk_f clk_q}} {
        foreach direction [list $pair [lreverse $pair]] {
            foreach item [clock_report::crossing_pairs $sinks {*}$direction] {
                set early {}
                set late  {}
                foreach instance $item {
                    if {[clock_report::sink_clock $sinks $instance] eq "clk_f"} { set early $instance } else { set late $instance }
                }
                set gap [expr {[predicted_latency $sinks $means $late] - [predicted_latency $sinks $means $early]}]
                if {$gap <= $crossing_goal} continue
                set window [expr {[dict exists $port_registers $early] ? $port_window : $late_window}]
                if {[clock_report::sink_latency $sinks $early] + $stage_delay - [dict get $means clk_f] > $window} continue
                dict set found $early 1
            }
        }
    }
    return [dict keys $found]
}

# The clock pin of a sink instance
proc sink_clock_iterm {sinks instance} {
    foreach kind {registers macros} {
        if {[dict exists $sinks $kind $instance]} {
            return [sta::sta_to_db_pin [sta::find_pin [lindex [dict get $sinks $kind $instance] 0]]]
        }
    }
    error "$instance is no clock sink"
}

# A few rounds, since each shift moves the means that the gaps count from
set delayed_registers {}
for {set round 1} {$round <= 3} {incr round} {
    set sinks [update_clock_timing]
    set groups {}
    foreach instance [wide_pair_sinks $sinks] {
        if {[dict exists $delayed_registers $instance] && [dict get $delayed_registers $instance] >= 2} continue
        dict incr delayed_registers $instance
        set iterm [sink_clock_iterm $sinks $instance]
        dict lappend groups [[$iterm getNet] getName] $iterm
    }
    set delayed 0
    dict for {net_name iterms} $groups {
        add_clock_buffer BUFx4_ASAP7_75t_L [$block findNet $net_name] $iterms {*}[centroid $iterms] crossing_late
        incr delayed [llength $iterms]
    }
    puts "FLOW: crossing round $round: $delayed clk_f registers delayed on [dict size $groups] nets"
    if {!$delayed} break
}

# ============================================================================
# Insertion delay
# ============================================================================

# Each domain reaches its target by buffers at its root, in front of every
# branch but those that lead to another clock's root gate. clk_f comes first,
# because clk_h and clk_q start behind it.
proc leads_to {net cells} {
    foreach tree_net [tree_nets $net] {
        foreach iterm [$tree_net getITerms] {
            if {[$iterm getInst] in $cells} { return 1 }
        }
    }
    return 0
}

# Each step tries the slower cell first and keeps whichever brings the mean
# nearer the target.
set delay_cells {BUFx4_ASAP7_75t_L BUFx12_ASAP7_75t_L}

foreach clock {clk_f clk_h clk_q aclk} {
    set root [$block findNet [dict get $roots $clock]]
    set loads {}
    foreach iterm [$root getITerms] {
        if {![$iterm isInputSignal]} continue
        if {[is_clock_buffer [$iterm getInst]] && [leads_to [driven_net [$iterm getInst]] $root_cells]} continue
        if {[$iterm getInst] in $root_cells} continue
        lappend loads $iterm
    }
    lassign [iterm_location [$root getFirstOutput]] root_x root_y
    set sinks [update_clock_timing]
    set mean [lindex [clock_report::domain_statistics $sinks registers $clock] 1]
    set added 0
    set unloaded 0
    while {$added < 14 && $targets($clock) - $mean > 5.0} {
        set improved 0
        foreach cell $delay_cells {
            set input [add_clock_buffer $cell $root $loads $root_x $root_y insertion_$clock]
            set sinks [update_clock_timing]
            set trial [lindex [clock_report::domain_statistics $sinks registers $clock] 1]
            puts [format "FLOW: %s with %s in front of %d loads: %.1f ps" $clock $cell [llength $loads] $trial]

            # The first buffer behind an ICGx1 takes the long wire off it, so
            # the mean may not rise at once; it is kept once and the next one
            # adds the delay.
            set kept [expr {!$unloaded && $trial < $targets($clock)}]
            if {abs($targets($clock) - $trial) < abs($targets($clock) - $mean) || $kept} {
                if {abs($targets($clock) - $trial) >= abs($targets($clock) - $mean)} { set unloaded 1 }
                set loads [list $input]
                set mean $trial
                set improved 1
                incr added
                break
            }
            remove_clock_buffer $input
        }
        if {!$improved} break
    }
    puts [format "FLOW: %s mean insertion %.1f ps after %d root buffers, target %d ps" \
        $clock $mean $added $targets($clock)]
}

# ============================================================================
# Trunk rules
# ============================================================================

# Nets that feed other clock buffers are routed at double spacing. The
# kit's width tables allow no width between the minimum and five times it
# (0.024 and 0.120 um on M4 and M5), and trunks at double width drew about
# a thousand RECTONLY markers on M4 and M5 that stayed through the router's
# iterations while the others fell.
create_ndr -name clock_trunk -spacing {M4:M7 *2}
set trunk_rule [$block findNonDefaultRule clock_trunk]
set trunks 0
foreach clock $tree_clocks {
    foreach net [tree_nets [$block findNet [dict get $roots $clock]]] {
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal] && [is_clock_buffer [$iterm getInst]]} {
                $net setNonDefaultRule $trunk_rule
                incr trunks
                break
            }
        }
    }
}
puts "FLOW: $trunks trunk nets on rule clock_trunk"

# ============================================================================
# Legal placement and report
# ============================================================================

global_connect
detailed_placement
if {[catch {check_placement -verbose} message]} { flow_fail "placement is not legal: $message" }

# Judged against the targets and skew limit as built; the routed database is
# judged against the real ones by the clock report
set clock_report::targets [array get targets]
set clock_report::skew_limit [expr {int(round($clock_report::skew_limit / $routed_ratio))}]
set sinks [update_clock_timing]
lassign [clock_report::judge $sinks slow] lines misses
set report [open $build/reports/cts.clock.txt w]
foreach line $lines {
    puts "FLOW: $line"
    puts $report $line
}
close $report
report_clock_timing cts
report_placement_summary cts

check_macros
check_supplies 1
check_timing_setup
save_stage cts
