# ----------------------------------------------------------------------------
# path_report.tcl : worst timing paths of the final database
# ----------------------------------------------------------------------------

source flow/common.tcl

set mode      [expr {[info exists ::env(PATH_MODE)] ? $::env(PATH_MODE) : ""}]
set corner    [expr {[info exists ::env(PATH_CORNER)] ? $::env(PATH_CORNER) : ""}]
set odb_file  [expr {[info exists ::env(PATH_ODB)] ? $::env(PATH_ODB) : "$build/final.odb"}]
set spef_file [expr {[info exists ::env(PATH_SPEF)] ? $::env(PATH_SPEF) : "$build/eco_shift.after.spef"}]
set out_dir   [expr {[info exists ::env(PATH_OUT)] ? $::env(PATH_OUT) : "$build/reports"}]
if {$mode ni {func shift}} { flow_fail "PATH_MODE must be func or shift, not '$mode'" }
if {$corner ni {slow fast}} { flow_fail "PATH_CORNER must be slow or fast, not '$corner'" }
set mode_sdc  [dict get [dict create func $func_sdc shift $shift_sdc] $mode]
foreach file [list $odb_file $spef_file $mode_sdc] {
    if {![file readable $file]} { flow_fail "no file $file" }
}
file mkdir $out_dir
set kit_corner [dict get {slow SS fast FF} $corner]
set check      [dict get {slow setup fast hold} $corner]
set side       [dict get {setup max hold min} $check]

# ============================================================================
# Libraries, database, parasitics and constraints
# ============================================================================

# One corner a session, as in the clock report
define_corners $corner
source $platform_dir/liberty_suppressions.tcl
foreach lib [corner_libraries $kit_corner] { read_liberty -corner $corner $lib }
foreach macro $macro_names { read_liberty -corner $corner $lib_dir/$macro.lib }
read_db $odb_file

# OpenSTA passes no clock edge through an ICG whose SE is held at 1, which
# leaves every clk_h and clk_q register untimed in shift. The shift SDC is
# therefore read without its case analysis on scan_mode, as the shift-mode
# hold repair frees it, and before its port budgets take the mean arrival
# of all registers. clk_f and aclk stay held low, so the root multiplexers
# still pass scan_clk alone.
set freed ""
if {$mode eq "shift"} {
    rename ::set_case_analysis ::path_report_case_analysis
    proc ::set_case_analysis {value objects} {
        if {[lsort -unique [lmap object $objects { get_full_name $object }]] eq "scan_mode"} {
            set ::freed "the SDC's case analysis on scan_mode is left out, so that the clk_h and clk_q trees carry scan_clk through their ICGs"
            return
        }
        ::path_report_case_analysis $value $objects
    }
}

# The SPEF goes in ahead of the SDC, whose port budgets pick their reference
# register by the routed arrival, and again after it, because a load set by
# the SDC is timed wrongly until the parasitics are read once more.
read_spef -corner $corner $spef_file
set ::clock_tree_built 1
read_constraints $mode_sdc
if {$mode eq "shift"} {
    rename ::set_case_analysis {}
    rename ::path_report_case_analysis ::set_case_analysis
    if {$freed eq ""} { flow_fail "$mode_sdc sets no case analysis on scan_mode" }
}
read_spef -corner $corner $spef_file
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1

# ============================================================================
# Paths and risk tags
# ============================================================================

proc ps {seconds} { format %.1f [sta::time_sta_ui $seconds] }

proc clock_name {clock} { expr {$clock in {NULL ""} ? "none" : [get_name $clock]} }

# Units that carry the interpolator's phase recombination into the up-mix
# multiply and the saturating add
set recombination_units {u_correction_path.u_int2 u_recombiner u_mix_up u_output_stage}

proc in_units {name units} {
    foreach unit $units {
        if {[string match "$unit.*" $name]} { return 1 }
    }
    return 0
}

# A path end as plain values, because every search frees the ends of the
# one before: {slack launch capture start_pin end_pin tag}
proc path_values {end} {
    global check recombination_units
    set start_pin [get_property $end startpoint]
    set end_pin   [get_property $end endpoint]
    set launch    [clock_name [get_property $end startpoint_clock]]
    set capture   [clock_name [get_property $end endpoint_clock]]
    set start     [get_full_name $start_pin]
    set endpoint  [get_full_name $end_pin]

    # Known timing risks of the design that the path belongs to
    set tags {}
    if {$check eq "setup" && $launch in {clk_h clk_q} && $capture eq "clk_f"} {
        lappend tags "h-to-f crossing"
    }
    if {$check eq "hold" && $launch eq "clk_f" && $capture in {clk_h clk_q}} {
        lappend tags "f-to-h crossing"
    }
    if {$check eq "setup" && $capture eq "clk_f" && ![$start_pin is_top_level_port] && ![$end_pin is_top_level_port]
        && ([in_units $start $recombination_units] || [in_units $endpoint $recombination_units])} {
        lappend tags "recombination"
    }
    return [list [ps [$end slack]] $launch $capture $start_pin $end_pin [join $tags ", "]]
}

proc is_internal {path} {
    expr {![[lindex $path 3] is_top_level_port] && ![[lindex $path 4] is_top_level_port]}
}

proc path_line {path {name ""}} {
    lassign $path slack launch capture start_pin end_pin tag
    set line [format "%8s  %-7s %-7s %s -> %s" $slack $launch $capture [get_full_name $start_pin] [get_full_name $end_pin]]
    if {$name ne ""} { set line [format "%-26s %s" $name $line] }
    if {$tag ne ""} { append line "  \[$tag\]" }
    return $line
}

# Worst paths of the session's check, one per endpoint, sorted; with
# internal set, only those between registers or macros, and with capture
# set, only those that this clock captures
proc worst_paths {count internal capture args} {
    global side
    set search [expr {$internal || $capture ne "" ? 500 : $count}]
    set paths {}
    foreach end [find_timing_paths -path_delay $side -group_path_count $search -endpoint_path_count 1 \
            -sort_by_slack {*}$args] {
        set path [path_values $end]
        if {$internal && ![is_internal $path]} continue
        if {$capture ne "" && [lindex $path 2] ne $capture} continue
        lappend paths $path
        if {[llength $paths] == $count} break
    }
    return $paths
}

# Stage-by-stage report of one path, without runs of blank lines. A path
# of more than about 30 stages loses its middle, to keep the excerpt short.
proc stage_report {path} {
    global side
    sta::redirect_string_begin
    report_checks -path_delay $side -from [lindex $path 3] -to [lindex $path 4] \
        -fields {slew cap input_pins} -digits 1
    set text [sta::redirect_string_end]
    set lines {}
    foreach line [split [string trim $text \n] \n] {
        if {[string trim $line] eq "" && [lindex $lines end] eq ""} continue
        lappend lines [string trimright $line]
    }
    if {[llength $lines] > 75} {
        set left [expr {[llength $lines] - 70}]
        set lines [concat [lrange $lines 0 44] [list "   ... $left lines left out ..."] [lrange $lines end-24 end]]
    }
    return $lines
}

# ============================================================================
# Path classes
# ============================================================================

# The classes are those of the functional mode
set classes {}
if {$mode eq "func"} {
    set din_ports   [get_ports {din[*] sync_in}]
    set dout_ports  [get_ports {dout[*] sync_out}]
    set axi_inputs  [get_ports {
        s_axi_awaddr[*] s_axi_awvalid s_axi_wdata[*] s_axi_wstrb[*] s_axi_wvalid
        s_axi_bready s_axi_araddr[*] s_axi_arvalid s_axi_rready}]
    set axi_outputs [get_ports {
        s_axi_awready s_axi_wready s_axi_bresp[*] s_axi_bvalid
        s_axi_arready s_axi_rdata[*] s_axi_rresp[*] s_axi_rvalid}]
    set reset_ports [get_ports {rst_n aresetn}]
    set scan_inputs [get_ports {scan_in[*] scan_en scan_mode}]
    set scan_output [get_ports {scan_out[*]}]

    # Class name, whether both ends must be registers or macros, the capture
    # clock if only one counts, and the path selection
    set classes [list \
        [list "clk_f to clk_f"             1 "" -from [get_clocks clk_f] -to [get_clocks clk_f]] \
        [list "clk_h to clk_f"             1 "" -from [get_clocks clk_h] -to [get_clocks clk_f]] \
        [list "clk_f to clk_h"             1 "" -from [get_clocks clk_f] -to [get_clocks clk_h]] \
        [list "clk_h to clk_h"             1 "" -from [get_clocks clk_h] -to [get_clocks clk_h]] \
        [list "clk_q to clk_q"             1 "" -from [get_clocks clk_q] -to [get_clocks clk_q]] \
        [list "clk_f, clk_h to clk_q"      1 "" -from [get_clocks {clk_f clk_h}] -to [get_clocks clk_q]] \
        [list "clk_q to clk_f, clk_h"      1 "" -from [get_clocks clk_q] -to [get_clocks {clk_f clk_h}]] \
        [list "recombination, up-mix, add" 1 clk_f -to [get_cells {u_recombiner.* u_mix_up.* u_output_stage.*}]] \
        [list "aclk to aclk"               1 "" -from [get_clocks aclk] -to [get_clocks aclk]] \
        [list "aclk to datapath clocks"    1 "" -from [get_clocks aclk] -to [get_clocks {clk_f clk_h clk_q}]] \
        [list "datapath clocks to aclk"    1 "" -from [get_clocks {clk_f clk_h clk_q}] -to [get_clocks aclk]] \
        [list "din, sync_in inputs"        0 "" -from $din_ports] \
        [list "AXI inputs"                 0 "" -from $axi_inputs] \
        [list "reset inputs"               0 "" -from $reset_ports] \
        [list "scan inputs"                0 "" -from $scan_inputs] \
        [list "dout, sync_out outputs"     0 "" -to $dout_ports] \
        [list "AXI outputs"                0 "" -to $axi_outputs] \
        [list "scan_out outputs"           0 "" -to $scan_output]]
}

# ============================================================================
# Excerpt
# ============================================================================

set excerpt_file $out_dir/paths_${mode}_${kit_corner}.txt
set class_file   $out_dir/classes_${mode}_${kit_corner}.tsv
set lines {}
lappend lines "Timing paths of $odb_file, mode $mode, corner $kit_corner ($check), written by scripts/path_report.tcl (make path-report)"
lappend lines "Parasitics $spef_file; constraints $mode_sdc; slack in ps"
if {$freed ne ""} { lappend lines "Note: $freed" }
lappend lines "Tags: recombination = interpolator phase recombination into the up-mix multiply and saturating add;"
lappend lines "      h-to-f crossing = clk_h or clk_q launch into clk_f, without the divider's extra insertion;"
lappend lines "      f-to-h crossing = clk_f launch into clk_h or clk_q, short for hold"
lappend lines ""

set worst [worst_paths 5 0 ""]
if {![llength $worst]} { flow_fail "no $check path found in $mode at $kit_corner" }
lappend lines "Five worst $check paths"
lappend lines [format "%8s  %-7s %-7s %s" slack launch capture "startpoint -> endpoint"]
foreach path $worst { lappend lines [path_line $path] }
lappend lines ""

# The worst path is often a port budget, so the worst register path is
# shown stage by stage as well
set stage_paths [list "Worst path" [lindex $worst 0]]
set internal [lindex [worst_paths 1 1 ""] 0]
if {$internal ne "" && ![is_internal [lindex $worst 0]]} {
    lappend stage_paths "Worst register-to-register path" $internal
}
if {$check eq "setup"} {
    foreach {title path} $stage_paths {
        set tag [lindex $path 5]
        lappend lines [expr {$tag eq "" ? "$title, stage by stage" : "$title, stage by stage \[$tag\]"}]
        lappend lines {*}[stage_report $path]
        lappend lines ""
    }
}

# Worst slack by class
set rows {}
if {[llength $classes]} {
    lappend lines "Worst $check slack by path class"
    lappend lines [format "%-26s %8s  %-7s %-7s %s" class slack launch capture "startpoint -> endpoint"]
    foreach class $classes {
        lassign $class name internal capture
        set path [lindex [worst_paths 1 $internal $capture {*}[lrange $class 3 end]] 0]
        if {$path eq ""} {
            lappend lines [format "%-26s %8s" $name "no path"]
            lappend rows [list $name "" "" "" "" "" ""]
            continue
        }
        lappend lines [path_line $path $name]
        lassign $path slack launch_clock capture_clock start_pin end_pin tag
        lappend rows [list $name $slack $launch_clock $capture_clock [get_full_name $start_pin] [get_full_name $end_pin] $tag]
    }
}

set channel [open $excerpt_file w]
foreach line $lines { puts $channel $line }
close $channel
puts "PATH REPORT: wrote $excerpt_file ([llength $lines] lines)"

if {[llength $rows]} {
    set channel [open $class_file w]
    puts $channel [join {class slack launch capture startpoint endpoint risk} \t]
    foreach row $rows { puts $channel [join $row \t] }
    close $channel
    puts "PATH REPORT: wrote $class_file"
}
