# ----------------------------------------------------------------------------
# scan_stitch.tcl : eight scan chains stitched by location
# ----------------------------------------------------------------------------

source flow/common.tcl
load_stage global_place

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set chain_count 8

# ============================================================================
# Scan flops by clock
# ============================================================================

set domains {}
set sta_insts {}
foreach sta_inst [all_registers -cells] {
    set inst [sta::sta_to_db_inst $sta_inst]
    if {![string match "SDF*" [[$inst getMaster] getName]]} continue
    set clocks [get_property [$sta_inst find_pin CLK] clocks]
    if {[llength $clocks] != 1} {
        flow_fail "[$inst getName] is clocked by [llength $clocks] clocks"
    }
    dict set sta_insts [$inst getName] $sta_inst
    dict lappend domains [get_name [lindex $clocks 0]] $inst
}
set scan_total 0
foreach inst [$block getInsts] {
    if {[string match "SDF*" [[$inst getMaster] getName]]} { incr scan_total }
}
if {[dict size $sta_insts] != $scan_total} {
    flow_fail "[expr {$scan_total - [dict size $sta_insts]}] scan flops have no clock"
}

# ============================================================================
# Order by location
# ============================================================================

proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Serpentine through horizontal stripes, northward or southward
proc serpentine {insts stripe north} {
    set rows {}
    foreach inst $insts {
        lassign [centre $inst] x y
        dict lappend rows [expr {$y / $stripe}] [list $x $inst]
    }
    set order {}
    set east 1
    foreach row [lsort -integer [expr {$north ? "-increasing" : "-decreasing"}] [dict keys $rows]] {
        set cells [lsort -integer [expr {$east ? "-increasing" : "-decreasing"}] -index 0 [dict get $rows $row]]
        foreach cell $cells { lappend order [lindex $cell 1] }
        set east [expr {!$east}]
    }
    return $order
}

# A band of flops runs north in its west half and back south in its east
# half, so that a chain starts and ends near the south edge scan pins.
proc band_order {insts stripe} {
    set sorted [lsort -integer -index 0 [lmap inst $insts {list [lindex [centre $inst] 0] $inst}]]
    set half [expr {[llength $sorted] / 2}]
    set west [lmap cell [lrange $sorted 0 [expr {$half - 1}]] {lindex $cell 1}]
    set east [lmap cell [lrange $sorted $half end] {lindex $cell 1}]
    return [concat [serpentine $west $stripe 1] [serpentine $east $stripe 0]]
}

# True where data reach D from another clock, as at a synchronizer's first
# stage. Such a flop may not end a chain: its output would then leave the block.
proc crossing_capture {sta_inst clock} {
    set others {}
    foreach object [all_clocks] {
        if {[get_name $object] ne $clock} { lappend others $object }
    }
    if {![llength $others]} { return 0 }
    set pin [$sta_inst find_pin D]
    set paths [find_timing_paths -from $others -to $pin -path_delay max -group_path_count 1]
    return [expr {[llength $paths] > 0}]
}

# ============================================================================
# Chains of equal length
# ============================================================================

# Shift time follows the longest chain, so the domains are laid end to end,
# the largest first, and cut into chains of equal length. Each domain runs
# against the one before in x, so that a chain passes to the next tree
# where both end, through a lockup latch.
set sequence {}
set east 1
foreach entry [lsort -integer -decreasing -index 1 [lmap {clock insts} $domains {list $clock [llength $insts]}]] {
    set clock [lindex $entry 0]
    set by_x [lsort -integer [expr {$east ? "-increasing" : "-decreasing"}] -index 0 \
        [lmap inst [dict get $domains $clock] {list [lindex [centre $inst] 0] $inst}]]
    foreach cell $by_x { lappend sequence [list $clock [lindex $cell 1]] }
    set east [expr {!$east}]
}

# A chain is a list of segments, one a clock, each ordered by band
set stripe [expr {round(5.4 * $dbu)}]
set chains {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set first [expr {round(double($chain) * $scan_total / $chain_count)}]
    set last  [expr {round(double($chain + 1) * $scan_total / $chain_count) - 1}]
    set segments {}
    set clock ""
    set members {}
    foreach entry [lrange $sequence $first $last] {
        if {[lindex $entry 0] ne $clock && [llength $members]} {
            lappend segments [list $clock $members]
            set members {}
        }
        set clock [lindex $entry 0]
        lappend members [lindex $entry 1]
    }
    lappend segments [list $clock $members]

    # A synchronizer's first stage ends no segment: its output would reach
    # a lockup latch or leave the block.
    set ordered {}
    foreach segment $segments {
        lassign $segment clock members
        set order [band_order $members $stripe]
        for {set end [expr {[llength $order] - 1}]} {$end >= 0} {incr end -1} {
            set inst [lindex $order $end]
            if {![crossing_capture [dict get $sta_insts [$inst getName]] $clock]} break
        }
        if {$end < 0} { flow_fail "every flop of a $clock segment captures a crossing" }
        set order [concat [lreplace $order $end $end] [list [lindex $order $end]]]
        lappend ordered [list $clock $order]
    }
    lappend chains $ordered
}

# ============================================================================
# Stitching
# ============================================================================

# West chains take the lower port numbers
set chains [lmap entry [lsort -integer -index 0 [lmap chain $chains {
    list [lindex [centre [lindex $chain 0 1 0]] 0] $chain
}]] {lindex $entry 1}]

# The latch is open while the launching tree's clock is low, so the next
# tree captures a bit that left half a shift cycle before.
set lockup_master [[ord::get_db] findMaster DLLx1_ASAP7_75t_L]
proc add_lockup {name launch data} {
    global block lockup_master
    set latch [odb::dbInst_create $block $lockup_master $name]
    $latch setLocation {*}[$launch getLocation]
    $latch setOrient [$launch getOrient]
    $latch setPlacementStatus PLACED
    [$latch findITerm D] connect $data
    [$latch findITerm CLK] connect [[$launch findITerm CLK] getNet]
    set output [odb::dbNet_create $block ${name}_q]
    [$latch findITerm Q] connect $output
    return $output
}

file mkdir $build/reports
set report [open $build/reports/scan_chains.txt w]
set order_report [open $build/reports/scan_order.txt w]
puts $order_report "# chain position kind clock instance"
set lockups 0
set index 0
foreach chain $chains {
    set previous [[$block findBTerm "scan_in\[$index\]"] getNet]
    if {$previous eq "NULL"} { flow_fail "scan_in\[$index\] has no net" }
    set position 0
    set length 0
    set clocks {}
    foreach segment $chain {
        lassign $segment clock order
        if {[llength $clocks]} {
            set launch [lindex $flops end]
            set name scan_lockup_${index}_[llength $clocks]
            set previous [add_lockup $name $launch $previous]
            puts $order_report [format "%d %d lockup %s %s" $index $position [lindex $clocks end] $name]
            incr position
            incr lockups
        }
        lappend clocks $clock
        set flops $order
        foreach inst $order {
            set scan_input [$inst findITerm SI]
            $scan_input disconnect
            $scan_input connect $previous
            set previous [[$inst findITerm QN] getNet]
            if {$previous eq "NULL"} { flow_fail "[$inst getName] drives no net from QN" }
            puts $order_report [format "%d %d flop %s %s" $index $position $clock [$inst getName]]
            incr position
            incr length
        }
    }

    # scan_out leaves the constant that the RTL gave it for the last QN
    set port [$block findBTerm "scan_out\[$index\]"]
    set old_net [$port getNet]
    $port disconnect
    $port connect $previous
    if {$old_net ne "NULL" && ![llength [$old_net getBTerms]]} {
        set loads 0
        foreach iterm [$old_net getITerms] {
            if {[$iterm isInputSignal]} { incr loads }
        }
        if {!$loads} {
            foreach iterm [$old_net getITerms] { odb::dbInst_destroy [$iterm getInst] }
            odb::dbNet_destroy $old_net
        }
    }

    set first_flop [lindex $chain 0 1 0]
    set last_flop  [lindex $chain end 1 end]
    puts $report [format "chain %d  clock %-6s  length %5d  first %s  last %s" \
        $index [join $clocks +] $length [$first_flop getName] [$last_flop getName]]
    puts [format "FLOW: chain %d on %s, %d flops, %d lockup latches" \
        $index [join $clocks +] $length [expr {[llength $clocks] - 1}]]
    incr index
}
close $report
close $order_report
global_connect
puts "FLOW: $lockups lockup latches"

# No scan input may still loop to its own output
foreach inst [$block getInsts] {
    if {![string match "SDF*" [[$inst getMaster] getName]]} continue
    if {[[$inst findITerm SI] getNet] eq [[$inst findITerm QN] getNet]} {
        flow_fail "[$inst getName] is in no chain"
    }
}

check_macros
check_supplies
check_timing_setup
save_stage scan_stitch
