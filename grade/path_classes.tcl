# ----------------------------------------------------------------------------
# path_classes.tcl : worst path of each class at one rate
# ----------------------------------------------------------------------------

source flow/common.tcl

set corner     [expr {[info exists ::env(CLASS_CORNER)] ? $::env(CLASS_CORNER) : ""}]
set odb_file   [expr {[info exists ::env(CLASS_ODB)] ? $::env(CLASS_ODB) : ""}]
set spef_file  [expr {[info exists ::env(CLASS_SPEF)] ? $::env(CLASS_SPEF) : ""}]
set class_file [expr {[info exists ::env(CLASS_TSV)] ? $::env(CLASS_TSV) : ""}]
set paths_file [expr {[info exists ::env(CLASS_PATHS)] ? $::env(CLASS_PATHS) : ""}]
set run_name   [expr {[info exists ::env(CLASS_RUN)] ? $::env(CLASS_RUN) : "make grade-path-classes"}]
if {$corner ni {slow fast}} { flow_fail "CLASS_CORNER must be slow or fast, not '$corner'" }
if {$class_file eq ""} { flow_fail "CLASS_TSV names no output file" }
foreach file [list $odb_file $spef_file $func_sdc] {
    if {![file readable $file]} { flow_fail "no file '$file'" }
}
file mkdir [file dirname $class_file]
set kit_corner [dict get {slow SS fast FF} $corner]
set check      [dict get {slow setup fast hold} $corner]
set side       [dict get {setup max hold min} $check]

# ============================================================================
# Libraries, database, parasitics and constraints
# ============================================================================

define_corners $corner
source $platform_dir/liberty_suppressions.tcl
foreach lib [corner_libraries $kit_corner] { read_liberty -corner $corner $lib }
foreach macro $macro_names { read_liberty -corner $corner $lib_dir/$macro.lib }
read_db $odb_file

# The SPEF goes in ahead of the SDC, whose port budgets pick their reference
# register by the routed arrival, and again after it, because a load set by
# the SDC is timed wrongly until the parasitics are read once more.
read_spef -corner $corner $spef_file
set ::clock_tree_built 1
read_constraints $func_sdc
read_spef -corner $corner $spef_file
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1

# ============================================================================
# Path values
# ============================================================================

proc ps {seconds} { format %.1f [sta::time_sta_ui $seconds] }

proc clock_name {clock} { expr {$clock in {NULL ""} ? "none" : [get_name $clock]} }

# A path that only shift mode uses: out of a lockup latch or a scan input,
# or into a lockup latch, a scan flop's SI pin or a scan output
proc is_scan_only {start_pin end_pin} {
    set start [get_full_name $start_pin]
    set end   [get_full_name $end_pin]
    if {[$start_pin is_top_level_port]} {
        if {[regexp {^(scan_in\[[0-9]+\]|scan_en|scan_mode)$} $start]} { return 1 }
    } elseif {[string match "scan_lockup_*/*" $start]} {
        return 1
    }
    if {[$end_pin is_top_level_port]} { return [regexp {^scan_out\[[0-9]+\]$} $end] }
    expr {[string match "scan_lockup_*/*" $end] || [string match "*/SI" $end]}
}

# The window is the capture edge less the launch edge, or the bound of a
# set_max_delay, read from the tool's own report of the path
proc path_window {end} {
    sta::redirect_string_begin
    sta::report_path_end $end
    set text [sta::redirect_string_end]
    set edges {}
    set bound ""
    foreach line [split $text \n] {
        if {[regexp {^\s*-?[0-9.]+\s+(-?[0-9.]+)\s+clock \S+ \((rise|fall) edge\)} $line -> time]} {
            lappend edges $time
        } elseif {[regexp {^\s*-?[0-9.]+\s+(-?[0-9.]+)\s+(max_delay|min_delay)\s*$} $line -> time]} {
            set bound $time
        }
    }
    if {$bound ne ""} { return [list max_delay $bound] }
    if {[llength $edges] != 2} {
        flow_fail "no launch and capture edge in the report of [get_full_name [get_property $end endpoint]]:\n$text"
    }
    return [list clock [format %.1f [expr {[lindex $edges 1] - [lindex $edges 0]}]]]
}

# A path end as plain values, because every search frees the ends of the
# one before: {kind slack launch capture constraint window start end}
proc path_values {end} {
    set start_pin [get_property $end startpoint]
    set end_pin   [get_property $end endpoint]
    set kind      [expr {[is_scan_only $start_pin $end_pin] ? "scan-only" : "functional"}]
    return [list $kind [ps [$end slack]] \
        [clock_name [get_property $end startpoint_clock]] [clock_name [get_property $end endpoint_clock]] \
        {*}[path_window $end] [get_full_name $start_pin] [get_full_name $end_pin]]
}

proc is_port {name} { expr {[string first / $name] < 0} }

# Worst functional and worst scan-only path of a class over its selections.
# With internal set only paths between registers, latches and macros count,
# and with capture set only those that this clock captures.
proc class_worst {internal capture selections} {
    global side
    set worst [dict create]
    foreach selection $selections {
        set found {}
        foreach end [find_timing_paths -path_delay $side -group_path_count 1000000 -endpoint_path_count 1 \
                -sort_by_slack {*}$selection] {
            set start_pin [get_property $end startpoint]
            set end_pin   [get_property $end endpoint]
            if {$internal && ([$start_pin is_top_level_port] || [$end_pin is_top_level_port])} continue
            if {$capture ne "" && [clock_name [get_property $end endpoint_clock]] ne $capture} continue
            set kind [expr {[is_scan_only $start_pin $end_pin] ? "scan-only" : "functional"}]
            if {$kind in $found} continue
            lappend found $kind
            set path [path_values $end]
            if {![dict exists $worst $kind] || [lindex $path 1] < [lindex [dict get $worst $kind] 1]} {
                dict set worst $kind $path
            }
            if {[llength $found] == 2} break
        }
    }
    return $worst
}

# ============================================================================
# Path classes
# ============================================================================

set datapath_clocks [get_clocks {clk_f clk_h clk_q}]
set din_ports       [get_ports {din[*] sync_in}]
set dout_ports      [get_ports {dout[*] sync_out}]
set axi_inputs      [get_ports {
    s_axi_awaddr[*] s_axi_awvalid s_axi_wdata[*] s_axi_wstrb[*] s_axi_wvalid
    s_axi_bready s_axi_araddr[*] s_axi_arvalid s_axi_rready}]
set axi_outputs     [get_ports {
    s_axi_awready s_axi_wready s_axi_bresp[*] s_axi_bvalid
    s_axi_arready s_axi_rdata[*] s_axi_rresp[*] s_axi_rvalid}]
set reset_ports     [get_ports {rst_n aresetn}]
set scan_inputs     [get_ports {scan_in[*] scan_en scan_mode}]
set scan_outputs    [get_ports {scan_out[*]}]
set up_path_cells   [get_cells {u_recombiner.* u_mix_up.* u_output_stage.*}]
set macros          [get_cells -filter "ref_name =~ fakeram_256x64 || ref_name =~ fakeregfile_64x64" *]
set root_enables    [get_pins {u_clock_reset.u_gate_h.u_cell/ENA u_clock_reset.u_gate_q.u_cell/ENA}]
set other_enables   {}
foreach gate [get_cells -filter "ref_name =~ ICG*" *] {
    set name [get_full_name $gate]
    if {$name ni {u_clock_reset.u_gate_h.u_cell u_clock_reset.u_gate_q.u_cell}} {
        lappend other_enables [get_pins $name/ENA]
    }
}
if {[llength $macros] != 7} { flow_fail "[llength $macros] RAM macros found, not 7" }
if {![llength $other_enables]} { flow_fail "no ICG found beside the root ICGs" }

# Class name, whether both ends must be registers, latches or macros, the
# capture clock if only one counts, and the path selections
set classes [list \
    [list "clk_f to clk_f"          1 "" [list [list -from [get_clocks clk_f] -to [get_clocks clk_f]]]] \
    [list "clk_h to clk_f"          1 "" [list [list -from [get_clocks clk_h] -to [get_clocks clk_f]]]] \
    [list "clk_f to clk_h"          1 "" [list [list -from [get_clocks clk_f] -to [get_clocks clk_h]]]] \
    [list "clk_h to clk_h"          1 "" [list [list -from [get_clocks clk_h] -to [get_clocks clk_h]]]] \
    [list "clk_q to clk_q"          1 "" [list [list -from [get_clocks clk_q] -to [get_clocks clk_q]]]] \
    [list "clk_h to clk_q"          1 "" [list [list -from [get_clocks clk_h] -to [get_clocks clk_q]]]] \
    [list "clk_f to clk_q"          1 "" [list [list -from [get_clocks clk_f] -to [get_clocks clk_q]]]] \
    [list "clk_q to clk_f, clk_h"   1 "" [list [list -from [get_clocks clk_q] -to [get_clocks {clk_f clk_h}]]]] \
    [list "recombination, up-mix"   1 clk_f [list [list -to $up_path_cells]]] \
    [list "root ICG enables"        1 "" [list [list -to $root_enables]]] \
    [list "other ICG enables"       1 "" [list [list -to $other_enables]]] \
    [list "RAM pins"                1 "" [list [list -to $macros] [list -from $macros]]] \
    [list "aclk to aclk"            1 "" [list [list -from [get_clocks aclk] -to [get_clocks aclk]]]] \
    [list "aclk to datapath clocks" 1 "" [list [list -from [get_clocks aclk] -to $datapath_clocks]]] \
    [list "datapath clocks to aclk" 1 "" [list [list -from $datapath_clocks -to [get_clocks aclk]]]] \
    [list "din, sync_in inputs"     0 "" [list [list -from $din_ports]]] \
    [list "dout, sync_out outputs"  0 "" [list [list -to $dout_ports]]] \
    [list "AXI inputs"              0 "" [list [list -from $axi_inputs]]] \
    [list "AXI outputs"             0 "" [list [list -to $axi_outputs]]] \
    [list "reset inputs"            0 "" [list [list -from $reset_ports]]] \
    [list "scan ports"              0 "" [list [list -from $scan_inputs] [list -to $scan_outputs]]]]

set rows {}
foreach class $classes {
    lassign $class name internal capture selections
    set worst [class_worst $internal $capture $selections]
    if {![dict size $worst]} {
        lappend rows [list $name functional $check "" "" "" "" "" "" ""]
    }
    foreach kind {functional scan-only} {
        if {![dict exists $worst $kind]} continue
        lassign [dict get $worst $kind] kind slack launch capture constraint window start end
        lappend rows [list $name $kind $check $slack $launch $capture $constraint $window $start $end]
    }
    puts "PATH CLASSES: $name done"
}

# Inferred clock gating checks, beside the ICGs' own enable checks
set gating {}
foreach end [find_timing_paths -path_delay $side -group_path_count 1000000 -endpoint_path_count 1 -sort_by_slack] {
    if {![$end is_gated_clock]} continue
    set gating [list [path_values $end]]
    break
}
if {[llength $gating]} {
    lassign [lindex $gating 0] kind slack launch capture constraint window start end
    lappend rows [list "inferred clock gating" $kind $check $slack $launch $capture $constraint $window $start $end]
} else {
    lappend rows [list "inferred clock gating" functional $check "" "" "" "" "" "" ""]
}

set channel [open $class_file w]
puts $channel [join {class kind check slack launch capture constraint window start end} \t]
foreach row $rows { puts $channel [join $row \t] }
close $channel
puts "PATH CLASSES: wrote $class_file ([llength $rows] rows)"

# ============================================================================
# Worst functional setup paths
# ============================================================================

if {$paths_file eq "" || $check ne "setup"} { exit 0 }

# The worst path is often a port budget, so the worst path between registers
# is shown stage by stage as well
set worst {}
set internal {}
foreach end [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 -sort_by_slack] {
    set start_pin [get_property $end startpoint]
    set end_pin   [get_property $end endpoint]
    if {[is_scan_only $start_pin $end_pin]} continue
    if {[llength $worst] < 5} { lappend worst [path_values $end] }
    if {![llength $internal] && ![$start_pin is_top_level_port] && ![$end_pin is_top_level_port]} {
        set internal [path_values $end]
    }
    if {[llength $worst] == 5 && [llength $internal]} break
}
if {[llength $worst] < 5} { flow_fail "fewer than five functional setup paths found" }

set period [format %.3f [get_property [get_clocks clk_f] period]]
set lines {}
lappend lines "Worst functional setup paths at $kit_corner, clk_f period $period ps,\
    written by grade/path_classes.tcl ($run_name)"
lappend lines "Database $odb_file, parasitics $spef_file, constraints $func_sdc; slack in ps"
lappend lines ""
lappend lines [format "%8s  %-7s %-7s %s" slack launch capture "startpoint -> endpoint"]
foreach path $worst {
    lassign $path kind slack launch capture constraint window start end
    lappend lines [format "%8s  %-7s %-7s %s -> %s" $slack $launch $capture $start $end]
}

set stage_paths [list "Worst path" [lindex $worst 0]]
if {[llength $internal] && $internal ne [lindex $worst 0]} {
    lappend stage_paths "Worst path between registers" $internal
}
foreach {title path} $stage_paths {
    lassign $path kind slack launch capture constraint window start end
    lappend lines "" "$title, stage by stage"
    sta::redirect_string_begin
    report_checks -path_delay max -from [expr {[is_port $start] ? [get_ports $start] : [get_pins $start]}] \
        -to [expr {[is_port $end] ? [get_ports $end] : [get_pins $end]}] -fields {slew cap input_pins} -digits 1
    set text [sta::redirect_string_end]
    foreach line [split [string trim $text \n] \n] {
        if {[string trim $line] eq "" && [lindex $lines end] eq ""} continue
        lappend lines [string trimright $line]
    }
}

set channel [open $paths_file w]
foreach line $lines { puts $channel $line }
close $channel
puts "PATH CLASSES: wrote $paths_file ([llength $lines] lines)"
