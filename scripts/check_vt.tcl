# ----------------------------------------------------------------------------
# check_vt.tcl : SLVT share of the standard cells
# ----------------------------------------------------------------------------

# Usage: CHECK_ODB=build/flow/final.odb openroad -exit scripts/check_vt.tcl

set odb_file [expr {[info exists ::env(CHECK_ODB)] ? $::env(CHECK_ODB) : ""}]
set limit    28.0

proc check_fail {message} {
    puts "VT CHECK FAIL: $message"
    exit 1
}

if {$odb_file eq "" || ![file exists $odb_file]} { check_fail "no database given ('$odb_file')" }
if {[catch {read_db $odb_file} message]} { check_fail "cannot read $odb_file: $message" }
set block [ord::get_db_block]
if {$block eq "NULL"} { check_fail "$odb_file holds no design" }

# ============================================================================
# Cell counts
# ============================================================================

set counts {}
set unknown {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name   [$master getName]
    set type   [$master getType]

    # Macros, pads and unplaced cells
    if {[$master isBlock]} {
        dict incr counts macro
        continue
    }
    if {![$master isCore]} {
        dict incr counts other
        continue
    }
    if {[$inst getPlacementStatus] in {NONE UNPLACED}} {
        dict incr counts unplaced
        continue
    }

    # Fill, tap and decap left out, ties and clock cells counted
    if {$type eq "CORE_WELLTAP" || [string match TAPCELL* $name]} {
        dict incr counts tap
        continue
    }
    if {[string match DECAP* $name]} {
        dict incr counts decap
        continue
    }
    if {$type eq "CORE_SPACER" || [string match FILLER* $name]} {
        dict incr counts fill
        continue
    }

    dict incr counts cells
    if {![regexp {_ASAP7_75t_(L|R|SL)$} $name -> vt]} {
        lappend unknown $name
        continue
    }
    dict incr counts $vt
}

foreach key {cells SL L R macro other unplaced tap decap fill} {
    if {![dict exists $counts $key]} { dict set counts $key 0 }
}

# ============================================================================
# Verdict
# ============================================================================

set cells [dict get $counts cells]
puts "VT CHECK database $odb_file"
puts [format "VT CHECK standard cells  %7d" $cells]
foreach {key label} {SL SLVT L LVT R RVT} {
    set count [dict get $counts $key]
    puts [format "VT CHECK   %-4s          %7d  %5.1f %%" $label $count \
        [expr {$cells ? 100.0 * $count / $cells : 0.0}]]
}
puts [format "VT CHECK not counted     macros %d, tap %d, decap %d, fill %d, other %d, unplaced %d" \
    [dict get $counts macro] [dict get $counts tap] [dict get $counts decap] \
    [dict get $counts fill] [dict get $counts other] [dict get $counts unplaced]]

if {!$cells} { check_fail "no placed standard cells in $odb_file" }
if {[llength $unknown]} {
    check_fail "[llength $unknown] cells of no known Vt, such as [lindex $unknown 0]"
}
set share [expr {100.0 * [dict get $counts SL] / $cells}]
if {$share > $limit} {
    check_fail [format "SLVT is %.1f %% of the standard cells, above the limit of %.0f %%" $share $limit]
}
puts [format "VT CHECK PASS: SLVT %.1f %% of %d standard cells, limit %.0f %%" $share $cells $limit]
exit 0
