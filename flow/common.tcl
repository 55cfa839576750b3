# ----------------------------------------------------------------------------
# common.tcl : libraries, corners and stage checks of the flow
# ----------------------------------------------------------------------------

set flow_home    [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]
set platform_dir $flow_home/platforms/asap7
set build        [expr {[info exists ::env(FLOW_BUILD)] ? $::env(FLOW_BUILD) : "build/flow"}]
# A speed grade names its own constraints by a suffix (_1228: func_1228.sdc)
set sdc_suffix   [expr {[info exists ::env(SDC_SUFFIX)] ? $::env(SDC_SUFFIX) : ""}]
set func_sdc     constraints/func$sdc_suffix.sdc
set shift_sdc    constraints/shift$sdc_suffix.sdc

# Row keep-out around every macro, kept again by tap insertion
set macro_halo   1.08

# ============================================================================
# Libraries and corners
# ============================================================================

set lib_dir     $platform_dir/lib/NLDM
set vt_tags     {L SL}
set macro_names {fakeram_256x64 fakeregfile_64x64}

proc corner_libraries {corner} {
    global lib_dir vt_tags
    set libs {}
    foreach tag $vt_tags {
        set vt [dict get {L LVT SL SLVT} $tag]
        foreach group {AO INVBUF OA SIMPLE} {
            lappend libs {*}[glob $lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_*.lib.gz]
        }
        lappend libs {*}[glob $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_*.lib]
    }
    return $libs
}

proc read_libraries {{corners {slow fast}}} {
    global platform_dir lib_dir vt_tags macro_names
    source $platform_dir/liberty_suppressions.tcl
    read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
    foreach tag $vt_tags {
        read_lef $platform_dir/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
    }
    foreach macro $macro_names {
        read_lef $platform_dir/lef/$macro.lef
    }

    # The RAMs have one timing view, which serves both corners
    define_corners {*}$corners
    foreach corner $corners {
        set kit_corner [dict get {slow SS fast FF} $corner]
        foreach lib [corner_libraries $kit_corner] { read_liberty -corner $corner $lib }
        foreach macro $macro_names { read_liberty -corner $corner $lib_dir/$macro.lib }
    }
}

# ============================================================================
# Resizer and parasitic estimates
# ============================================================================

proc set_flow_rc {} {
    global platform_dir
    source $platform_dir/setRC.tcl

    # Clock nets are routed on M5, not at the platform's average
    set_wire_rc -clock -layer M5
}

# Cells the resizer must not pick, as in synthesis. Scan flops and ICGs are
# swapped in or instantiated by hand.
set flow_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}

proc set_flow_dont_use {} {
    global flow_dont_use
    foreach pattern $flow_dont_use {
        set cells [get_lib_cells -quiet */$pattern]
        if {[llength $cells]} { set_dont_use $cells }
    }
}

# ============================================================================
# Constraints
# ============================================================================

# Reads an SDC and fails on any object query that matched nothing.
# OpenSTA only warns then, which would let a renamed cell drop a constraint.
proc read_constraints {sdc} {
    set ::flow_unmatched {}
    rename ::sta::sta_warn ::sta::flow_sta_warn
    proc ::sta::sta_warn {id msg} {
        if {[string match "*not found*" $msg]} { lappend ::flow_unmatched $msg }
        ::sta::flow_sta_warn $id $msg
    }
    set status [catch {read_sdc -echo $sdc} message]
    rename ::sta::sta_warn {}
    rename ::sta::flow_sta_warn ::sta::sta_warn
    if {$status} { flow_fail "reading $sdc: $message" }
    foreach miss $::flow_unmatched {
        puts "FLOW: $sdc: $miss"
    }
    if {[llength $::flow_unmatched]} {
        flow_fail "[llength $::flow_unmatched] constraint queries in $sdc matched nothing"
    }
}

# ============================================================================
# Loading and saving stages
# ============================================================================

proc load_stage {previous} {
    global build func_sdc
    read_libraries
    read_db $build/$previous.odb
    read_constraints $func_sdc
    set_flow_rc
    set_flow_dont_use
}

# The func SDC holds scan_en at 0, and repair leaves a constant net alone.
# Freed, the enable gets its buffer tree and the shift paths from SI to Q
# get hold repair, while sign-off still holds it by mode. The tester
# settles scan_en well inside one scan_clk period, and 2 ns bound it.
proc free_scan_enable {} {
    unset_case_analysis [get_ports scan_en]
    set_max_delay 2000 -ignore_clock_latency -from [get_ports scan_en]
}

# OpenSTA passes no edge through an ICG whose SE is held at 1, which would
# leave every clk_h and clk_q register untimed in shift, and out of the mean
# arrival that the port budgets count from. Sign-off times them, so the
# flow reads the shift SDC with scan_mode free. clk_f and aclk are still
# held low, and the root multiplexers pass scan_clk alone.
proc read_shift_constraints {} {
    global build shift_sdc
    set source [open $shift_sdc]
    set text [read $source]
    close $source
    set held {set_case_analysis 1 [get_ports scan_mode]}
    if {[llength [regexp -all -inline -line "^[string map {[ \\[ ] \\]} $held]\$" $text]] != 1} {
        flow_fail "$shift_sdc must hold scan_mode at 1 in exactly one line"
    }
    set free_sdc $build/shift_scan_mode_free.sdc
    set sink [open $free_sdc w]
    puts -nonewline $sink [regsub -line "^[string map {[ \\[ ] \\]} $held]\$" $text "# $held (left out by the flow)"]
    close $sink
    read_constraints $free_sdc
}

proc save_stage {name} {
    global build
    write_db $build/$name.odb.tmp
    file rename -force $build/$name.odb.tmp $build/$name.odb
    puts "FLOW: wrote $build/$name.odb"
}

proc flow_fail {message} {
    puts "FLOW ERROR: $message"
    exit 1
}

# ============================================================================
# Stage checks
# ============================================================================

# Every endpoint has a check against a clock or a bound, and every port a delay
proc check_timing_setup {} {
    set kinds 0
    foreach error [sta::check_timing_cmd 1 1 1 1 1 1 1] {
        set title   [lindex $error 0]
        set objects [lrange $error 1 end]

        # This OpenSTA counts a port or an endpoint that set_max_delay alone
        # bounds as unconstrained. Sign-off accepts the bound, and an input
        # that drives nothing yet (a scan input before stitching).
        if {[regexp {missing set_(input|output)_delay|unconstrained endpoint} $title -> kind]} {
            set unbounded {}
            foreach name $objects {
                if {![is_bounded [expr {$kind eq "input" ? "input" : "end"}] $name]} { lappend unbounded $name }
            }
            set objects $unbounded
        }
        if {![llength $objects]} continue

        incr kinds
        puts "FLOW: $title"
        foreach object [lrange $objects 0 19] { puts "FLOW:   $object" }
    }
    if {$kinds} {
        flow_fail "check_setup found $kinds kinds of unconstrained or unclocked objects"
    }
}

proc is_bounded {kind name} {
    if {$kind eq "input"} {
        set bterm [[ord::get_db_block] findBTerm $name]
        if {$bterm eq "NULL" || [$bterm getNet] eq "NULL" || ![llength [[$bterm getNet] getITerms]]} {
            return 1
        }
        set ends [find_timing_paths -from [get_ports $name] -path_delay max -unconstrained \
            -group_path_count 1000 -endpoint_path_count 1]
    } else {
        set pin [expr {[string first / $name] < 0 ? [get_ports $name] : [get_pins $name]}]
        set ends [find_timing_paths -to $pin -path_delay max -unconstrained \
            -group_path_count 1000 -endpoint_path_count 1]
    }
    if {![llength $ends]} { return 0 }
    foreach end $ends {
        if {![$end is_path_delay]} { return 0 }
    }
    return 1
}

# Macros are fixed, inside the core, on the manufacturing grid and apart
proc check_macros {} {
    set block [ord::get_db_block]
    set core  [$block getCoreArea]
    set grid  [[ord::get_db_tech] getManufacturingGrid]
    set boxes {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set name [$inst getName]
        if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
            flow_fail "macro $name is not fixed ([$inst getPlacementStatus])"
        }
        set box [$inst getBBox]
        if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
            [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
            flow_fail "macro $name lies outside the core"
        }
        lassign [$inst getOrigin] x y
        if {$x % $grid || $y % $grid} {
            flow_fail "macro $name is off the manufacturing grid"
        }
        foreach other $boxes {
            lassign $other other_name x0 y0 x1 y1
            if {[$box xMin] < $x1 && $x0 < [$box xMax] && [$box yMin] < $y1 && $y0 < [$box yMax]} {
                flow_fail "macros $name and $other_name overlap"
            }
        }
        lappend boxes [list $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    if {![llength $boxes]} { flow_fail "no macro found" }
    puts "FLOW: [llength $boxes] macros fixed, inside the core and apart"
}

# Every supply pin is on a supply net, and each supply net is one grid.
# Until the cells are legal their rails need not meet the grid's, so only
# the grid itself is traced then.
proc check_supplies {{cells_legal 0}} {
    set block [ord::get_db_block]
    set open 0
    foreach inst [$block getInsts] {
        foreach iterm [$inst getITerms] {
            set type [[$iterm getMTerm] getSigType]
            if {$type ni {POWER GROUND}} continue
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne $type} {
                incr open
                if {$open <= 20} { puts "FLOW: [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net" }
            }
        }
    }
    if {$open} { flow_fail "$open supply pins are unconnected" }
    foreach net {VDD VSS} {
        set options [expr {$cells_legal ? {} : {-floorplanning}}]
        if {[catch {check_power_grid -net $net {*}$options} connected] || !$connected} {
            flow_fail "the power grid of $net is in pieces"
        }
    }
    puts "FLOW: every supply pin is connected and both grids are whole"
}

# ============================================================================
# Reports
# ============================================================================

# Worst and total negative slack of each clock at the slow corner, with the
# start, end and depth of its worst path
proc report_clock_timing {stage} {
    global build
    set report [open $build/reports/$stage.timing.txt w]
    foreach clock [lsort [lmap object [all_clocks] {get_name $object}]] {
        set ends [find_timing_paths -path_group $clock -path_delay max -scenes slow \
            -group_path_count 100000 -endpoint_path_count 1 -slack_max 1e9 -sort_by_slack]
        set wns {}
        set tns 0.0
        foreach end $ends {
            set slack [$end slack]
            if {$wns eq "" || $slack < $wns} { set wns $slack }
            if {$slack < 0} { set tns [expr {$tns + $slack}] }
        }
        if {$wns eq ""} {
            set line [format "FLOW: %-8s no paths" $clock]
        } else {
            set worst [lindex $ends 0]
            set start [get_property $worst startpoint]
            set depth 0
            foreach pin [[$worst path] pins] {
                if {$pin eq $start} break
                if {[$pin is_driver]} { incr depth }
            }
            set line [format "FLOW: %-8s WNS %8.1f ps  TNS %10.1f ps  endpoints %6d  worst %s -> %s, %d cells" \
                $clock [sta::time_sta_ui $wns] [sta::time_sta_ui $tns] [llength $ends] \
                [get_full_name $start] [get_full_name [get_property $worst endpoint]] $depth]
        }
        puts $line
        puts $report $line
    }
    close $report
    report_checks -path_delay max -scenes slow -group_path_count 3 -endpoint_path_count 1 -format full_clock_expanded \
        -fields {fanout capacitance slew} > $build/reports/$stage.setup_paths.txt
}

# Cells, area, utilization and the SLVT share of the placed design
proc report_placement_summary {stage} {
    global build
    set block [ord::get_db_block]
    set dbu   [$block getDbUnitsPerMicron]
    set cells 0
    set slvt  0
    set area  0.0
    set macro_area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set size [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
        if {[$master isBlock]} {
            set macro_area [expr {$macro_area + $size}]
            continue
        }
        if {[string match "TAPCELL*" [$master getName]]} continue
        incr cells
        set area [expr {$area + $size}]
        if {[string match "*_SL" [$master getName]]} { incr slvt }
    }
    set core [$block getCoreArea]
    set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
    set line [format "FLOW: %s cells %d, cell area %.1f um2, macros %.1f um2, utilization %.1f%%, SLVT %.1f%% of cells" \
        $stage $cells $area $macro_area [expr {100.0 * ($area + $macro_area) / $core_area}] [expr {100.0 * $slvt / $cells}]]
    puts $line
    set report [open $build/reports/$stage.summary.txt w]
    puts $report $line
    close $report
}
