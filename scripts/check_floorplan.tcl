# ----------------------------------------------------------------------------
# check_floorplan.tcl : placed design against floorplan and scan targets
# ----------------------------------------------------------------------------

# Usage: PLACED_ODB=build/flow/detail_place.odb openroad -exit scripts/check_floorplan.tcl

source flow/common.tcl

set placed_odb [expr {[info exists ::env(PLACED_ODB)] ? $::env(PLACED_ODB) : ""}]
if {$placed_odb eq "" || ![file exists $placed_odb]} {
    puts "CHECK FAIL: no placed database given ('$placed_odb')"
    exit 1
}
# The floorplan database of the same run gives the synthesized cell area for
# the starting utilization
set floorplan_odb [file join [file dirname $placed_odb] floorplan.odb]

set misses 0
proc miss {message} {
    puts "CHECK MISS: $message"
    incr ::misses
}
proc pass {message} {
    puts "CHECK OK:   $message"
}

proc microns {value} {
    return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc area_of {insts} {
    set area 0.0
    foreach inst $insts {
        set master [$inst getMaster]
        set area [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
    }
    return $area
}

# ============================================================================
# Starting utilization, from the floorplan database
# ============================================================================

if {![file exists $floorplan_odb]} {
    puts "CHECK FAIL: $floorplan_odb is missing"
    exit 1
}
set start_db [odb::dbDatabase_create]
odb::read_db $start_db $floorplan_odb
set start_block [[$start_db getChip] getBlock]
set start_area 0.0
foreach inst [$start_block getInsts] {
    set master [$inst getMaster]
    set start_area [expr {$start_area + double([$master getWidth]) * [$master getHeight]}]
}
set start_core [$start_block getCoreArea]
set start_utilization [expr {100.0 * $start_area / ([$start_core dx] * double([$start_core dy]))}]
odb::dbDatabase_destroy $start_db

if {abs($start_utilization - 53.0) <= 1.5} {
    pass [format "starting utilization %.1f%% (target 53%%)" $start_utilization]
} else {
    miss [format "starting utilization %.1f%%, target 53%% within 1.5 points" $start_utilization]
}

# ============================================================================
# Placed database
# ============================================================================

read_libraries
read_db $placed_odb
read_constraints $func_sdc

set block [ord::get_db_block]
set core  [$block getCoreArea]
set die   [$block getDieArea]

# Outline: the parent places the die, so it is 2:1 as well as the core
foreach {name box} [list core $core die $die] {
    set aspect [expr {double([$box dx]) / [$box dy]}]
    if {abs($aspect - 2.0) <= 0.01} {
        pass [format "%s %.2f x %.2f um, aspect %.3f" $name [microns [$box dx]] [microns [$box dy]] $aspect]
    } else {
        miss [format "%s %.2f x %.2f um, aspect %.3f, target 2:1" $name [microns [$box dx]] [microns [$box dy]] $aspect]
    }
}

# ============================================================================
# Macros: row, orientation, flush edges and keep-outs
# ============================================================================

set north {}
set south {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    if {[$box yMax] == [$core yMax]} {
        lappend north [list [$box xMin] $inst]
    } elseif {[$box yMin] == [$core yMin]} {
        lappend south $inst
    } else {
        miss "[$inst getName] is flush with neither the north nor the south edge"
    }
}
set north [lmap entry [lsort -integer -index 0 $north] {lindex $entry 1}]

# Expected order and orientation of the north row, west to east
set expected {}
lappend expected [list {u_capture.u_ram_in.*} MY]
set engines {}
foreach inst $north {
    if {[regexp {g_engine\\?\[(\d+)\\?\]} [$inst getName] -> engine]} { dict set engines $engine 1 }
}
foreach engine [lsort -integer [dict keys $engines]] {
    lappend expected [list "*g_engine*$engine*.u_engine.u_bank_0.*" MY]
    lappend expected [list "*g_engine*$engine*.u_engine.u_bank_1.*" R0]
}
lappend expected [list {u_capture.u_ram_out.*} R0]

if {[llength $north] != [llength $expected]} {
    miss "north row holds [llength $north] RAMs, expected [llength $expected]"
} else {
    set row_ok 1
    foreach inst $north want $expected {
        lassign $want pattern orientation
        if {![string match $pattern [$inst getName]]} {
            miss "north row: [$inst getName] stands where $pattern belongs"
            set row_ok 0
        } elseif {[$inst getOrient] ne $orientation} {
            miss "[$inst getName] is [$inst getOrient], expected $orientation"
            set row_ok 0
        }
    }
    set first [[lindex $north 0] getBBox]
    set last  [[lindex $north end] getBBox]
    if {[$first xMin] != [$core xMin] || [$last xMax] != [$core xMax]} {
        miss "the capture RAMs do not close the row at the west and east edges"
        set row_ok 0
    }
    if {$row_ok} { pass "north row of [llength $north] RAMs in data-flow order, pins facing their channels" }
}

if {[llength $south] != 1 || ![string match {u_delay_line.*} [[lindex $south 0] getName]]} {
    miss "the south edge must hold the delay RAM alone"
} elseif {[[lindex $south 0] getOrient] ne "R0"} {
    miss "the delay RAM is [[lindex $south 0] getOrient], expected R0 (pins west)"
} else {
    pass "delay RAM on the south edge, pins west"
}

# No standard cell within the keep-out of a macro
set macros [concat $north $south]
set intruders 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    foreach macro $macros {
        set keep [$macro getBBox]
        set halo [expr {round(($macro_halo - 0.01) * [$block getDbUnitsPerMicron])}]
        if {[$box xMax] > [$keep xMin] - $halo && [$box xMin] < [$keep xMax] + $halo &&
            [$box yMax] > [$keep yMin] - $halo && [$box yMin] < [$keep yMax] + $halo} {
            incr intruders
            if {$intruders <= 10} { miss "[$inst getName] lies within the keep-out of [$macro getName]" }
        }
    }
}
if {!$intruders} { pass [format "no cell within %.2f um of a macro" $macro_halo] }

# Every pin channel of the north row is covered by a soft blockage
set soft {}
foreach blockage [$block getBlockages] {
    if {[$blockage isSoft]} { lappend soft [$blockage getBBox] }
}
set channels 0
set uncovered 0
for {set i 1} {$i < [llength $north]} {incr i} {
    set left  [[[lindex $north [expr {$i - 1}]] getBBox] xMax]
    set right [[[lindex $north $i] getBBox] xMin]
    if {[microns [expr {$right - $left}]] > 15.0} continue
    incr channels
    set covered 0
    foreach box $soft {
        if {[$box xMin] >= $left && [$box xMax] <= $right && [$box xMax] - [$box xMin] > ($right - $left) / 2} { set covered 1 }
    }
    if {!$covered} { incr uncovered }
}
if {$uncovered || $channels < 4} {
    miss "$uncovered of $channels pin channels have no soft blockage (at least 4 expected)"
} else {
    pass "$channels pin channels kept free by soft blockages"
}

# ============================================================================
# Pins by side
# ============================================================================

proc side_of {bterm} {
    set die [[ord::get_db_block] getDieArea]
    set sides {}
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            if {[$box xMin] == [$die xMin]} { lappend sides west }
            if {[$box xMax] == [$die xMax]} { lappend sides east }
            if {[$box yMax] == [$die yMax]} { lappend sides north }
            if {[$box yMin] == [$die yMin]} { lappend sides south }
        }
    }
    return [lsort -unique $sides]
}

set wrong_side 0
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} continue
    switch -glob -- $name {
        din* - sync_in   { set want west }
        dout* - sync_out { set want east }
        s_axi_*          { set want north }
        default          { set want south }
    }
    if {[side_of $bterm] ne $want} {
        incr wrong_side
        if {$wrong_side <= 100} { miss "pin $name is on '[side_of $bterm]', expected $want" }
    }
}
if {!$wrong_side} { pass "every signal pin on its side" }

# ============================================================================
# Routing layers
# ============================================================================

set tech [ord::get_db_tech]
set top_level [[$tech findLayer M7] getRoutingLevel]
set layer_ok 1
if {[$block getMaxRoutingLayer] > $top_level} {
    miss "signal routing reaches routing level [$block getMaxRoutingLayer], above M7"
    set layer_ok 0
}
foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set layer [$box getTechLayer]
            if {[$layer getRoutingLevel] > $top_level} {
                miss "pin [$bterm getName] is on [$layer getName]"
                set layer_ok 0
            }
        }
    }
}
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach wire [$swire getWires] {
            set layer [$wire getTechLayer]
            if {$layer ne "NULL" && [$layer getRoutingLevel] > $top_level} {
                miss "supply net [$net getName] has a wire on [$layer getName]"
                set layer_ok 0
                break
            }
        }
    }
}
if {$layer_ok} { pass "signals, pins and grid on M1 to M7" }

# ============================================================================
# Scan chains
# ============================================================================

# Clock of every scan flop
set flop_clock {}
foreach clock [all_clocks] {
    foreach sta_inst [all_registers -clock $clock -cells] {
        dict set flop_clock [[sta::sta_to_db_inst $sta_inst] getName] [get_name $clock]
    }
}

# The next element along a net, through buffers and inverters: a scan input
# or a scan_out port
proc follow {net} {
    set found {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match "SDF*" $master]} {
            if {[[$iterm getMTerm] getName] eq "SI"} { lappend found [list flop $inst] }
        } elseif {[string match "DLL*" $master]} {
            if {[[$iterm getMTerm] getName] eq "D"} { lappend found [list lockup $inst] }
        } elseif {[regexp {^(BUF|INV|HB)} $master]} {
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend found {*}[follow [$output getNet]]
                }
            }
        }
    }
    foreach bterm [$net getBTerms] {
        if {[string match "scan_out*" [$bterm getName]]} { lappend found [list port $bterm] }
    }
    return $found
}

proc latch_clock {inst} {
    set clocks [get_property [get_pins [$inst getName]/CLK] clocks]
    return [expr {[llength $clocks] == 1 ? [get_name [lindex $clocks 0]] : "none"}]
}

set scan_total 0
foreach inst [$block getInsts] {
    if {[string match "SDF*" [[$inst getMaster] getName]]} { incr scan_total }
}
set lengths {}
set chained 0
set chains_ok 1
for {set chain 0} {$chain < 8} {incr chain} {
    set port [$block findBTerm "scan_in\[$chain\]"]
    if {$port eq "NULL" || [$port getNet] eq "NULL"} {
        miss "scan_in\[$chain\] is missing"
        set chains_ok 0
        continue
    }
    set net [$port getNet]
    set length 0
    set clocks {}
    set end ""
    set lockups 0
    set unlocked 0
    set lockup_clock ""
    while {1} {
        set next [follow $net]
        if {[llength $next] != 1} {
            miss "chain $chain forks or breaks after $length flops ([llength $next] successors)"
            set chains_ok 0
            break
        }
        lassign [lindex $next 0] kind object
        if {$kind eq "port"} {
            set end [$object getName]
            break
        }
        # A lockup latch must stand on the launching tree, and only a latch
        # may pass the chain from one tree to the next
        if {$kind eq "lockup"} {
            incr lockups
            set lockup_clock [latch_clock $object]
            if {![llength $clocks] || $lockup_clock ne [lindex $clocks end]} {
                miss "chain $chain: lockup latch [$object getName] on $lockup_clock follows a flop on [lindex $clocks end]"
                set chains_ok 0
            }
            set net [[$object findITerm Q] getNet]
            continue
        }
        incr length
        if {$length > $scan_total} {
            miss "chain $chain loops"
            set chains_ok 0
            break
        }
        set clock [expr {[dict exists $flop_clock [$object getName]] ? [dict get $flop_clock [$object getName]] : "none"}]
        if {[llength $clocks] && $clock ne [lindex $clocks end] && $lockup_clock eq ""} { incr unlocked }
        set lockup_clock ""
        lappend clocks $clock
        set net [[$object findITerm QN] getNet]
    }
    if {$end eq ""} continue
    if {$end ne "scan_out\[$chain\]"} {
        miss "chain $chain ends at $end"
        set chains_ok 0
    }
    if {$unlocked || "none" in $clocks} {
        miss "chain $chain passes between clocks $unlocked times without a lockup latch"
        set chains_ok 0
    }
    if {$length == 0} {
        miss "chain $chain holds no flop"
        set chains_ok 0
    }
    incr chained $length
    lappend lengths $length
    set trees {}
    foreach clock $clocks {
        if {[lindex $trees end] ne $clock} { lappend trees $clock }
    }
    puts [format "CHECK      chain %d: %5d flops on %s, %d lockup latches" $chain $length [join $trees +] $lockups]
}
if {$chained != $scan_total} {
    miss "the chains hold $chained of $scan_total scan flops"
    set chains_ok 0
}
if {$chains_ok} { pass "8 chains from scan_in to scan_out hold all $scan_total scan flops, a lockup latch at each change of tree" }

# Shift time follows the longest chain
if {[llength $lengths]} {
    set mean [expr {double($scan_total) / 8}]
    set longest [tcl::mathfunc::max {*}$lengths]
    set over [expr {100.0 * ($longest / $mean - 1.0)}]
    if {$over <= 1.0} {
        pass [format "longest chain %d flops, %.2f%% over the mean of %.1f" $longest $over $mean]
    } else {
        miss [format "longest chain %d flops, %.2f%% over the mean of %.1f, limit 1%%" $longest $over $mean]
    }
}

# ============================================================================
# Verdict
# ============================================================================

if {$misses} {
    puts "CHECK FAIL: $misses misses"
    exit 1
}
puts "CHECK PASS"
exit 0
