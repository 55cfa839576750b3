# ----------------------------------------------------------------------------
# fill.tcl : fill and final views after an ECO round
# ----------------------------------------------------------------------------

source flow/common.tcl
read_libraries
read_db $build/routed.odb

set block [ord::get_db_block]
set db    [ord::get_db]
set prefix [expr {[info exists ::env(ECO_FILL_PREFIX)] ? $::env(ECO_FILL_PREFIX) : "ECO1_FILLER_"}]

proc read_table {file} {
    if {![file exists $file]} { flow_fail "missing $file" }
    set rows {}
    set channel [open $file]
    while {[gets $channel line] >= 0} {
        if {$line eq "" || [string index $line 0] eq "#"} continue
        lappend rows [split $line \t]
    }
    close $channel
    return $rows
}

# New cells by row: y -> list of {x0 x1}
set new_cells 0
set taken {}
foreach row [read_table $build/reports/hold_margin_cells.tsv] {
    set inst [$block findInst [lindex $row 0]]
    if {$inst eq "NULL"} { flow_fail "new cell [lindex $row 0] is not in the database" }
    set box [$inst getBBox]
    dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
    incr new_cells
}

proc overlaps {taken y x0 x1} {
    if {![dict exists $taken $y]} { return {} }
    set found {}
    foreach span [dict get $taken $y] {
        lassign $span a b
        if {$a < $x1 && $x0 < $b} { lappend found $span }
    }
    return $found
}

# ============================================================================
# Fillers of release 1.0, and new ones beside the new cells
# ============================================================================

set restored 0
set dropped  0
set refilled 0
foreach row [read_table $build/reports/fillers_start.tsv] {
    lassign $row name master_name x y orient status
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} { flow_fail "no master $master_name for filler $name" }
    set x1 [expr {$x + [$master getWidth]}]
    set clashes [overlaps $taken $y $x $x1]
    if {![llength $clashes]} {
        set inst [odb::dbInst_create $block $master $name]
        $inst setOrient $orient
        $inst setLocation $x $y
        $inst setPlacementStatus $status
        incr restored
        continue
    }

    # The filler's sites that no new cell covers, filled with the widest
    # filler of its threshold voltage that fits
    incr dropped
    set vt     [expr {[string match "*_SL" $master_name] ? "SL" : "L"}]
    set wide   [$db findMaster FILLER_ASAP7_75t_$vt]
    set narrow [$db findMaster FILLERxp5_ASAP7_75t_$vt]
    set site   [$narrow getWidth]
    for {set at $x} {$at < $x1} {} {
        if {[llength [overlaps $taken $y $at [expr {$at + $site}]]]} {
            incr at $site
            continue
        }
        set cell $narrow
        if {$at + [$wide getWidth] <= $x1 && ![llength [overlaps $taken $y $at [expr {$at + [$wide getWidth]}]]]} {
            set cell $wide
        }
        set inst [odb::dbInst_create $block $cell $prefix$refilled]
        $inst setOrient $orient
        $inst setLocation $at $y
        $inst setPlacementStatus $status
        incr refilled
        incr at [$cell getWidth]
    }
}
puts "FLOW: new cells $new_cells; fillers put back $restored, taken by new cells $dropped, new fillers $refilled"
if {[catch {check_placement -verbose} message]} { flow_fail "placement is not legal: $message" }
global_connect

check_macros
check_supplies 1

# ============================================================================
# Views
# ============================================================================

# The views are written before any extraction, which would drop the router's
# patches
save_stage final
write_def $build/final.def
write_verilog -remove_cells {FILLER* DECAP* TAPCELL*} $build/final.v
puts "FLOW: wrote $build/final.def and $build/final.v"
