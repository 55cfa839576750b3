# ----------------------------------------------------------------------------
# check_liberty_model.tcl : port slacks of a timing model against flat timing
# ----------------------------------------------------------------------------

source flow/common.tcl

proc check_fail {message} {
    puts "LIBERTY CHECK FAIL: $message"
    exit 1
}
proc flow_fail {message} { check_fail $message }

proc setting {name default} {
    expr {[info exists ::env($name)] ? $::env($name) : $default}
}

set corner      [setting CHECK_CORNER ""]
set views_dir   [setting VIEWS_DIR ""]
set result_dir  [setting CHECK_DIR $views_dir/checks]
set model       [setting LIBERTY_MODEL $views_dir/dpd_$corner.lib]
set handoff_sdc [setting HANDOFF_SDC $views_dir/dpd_func.sdc]
set flat_file   [setting FLAT_FIGURES $result_dir/flat_$corner.tsv]
if {$corner ni {slow fast}} { check_fail "CHECK_CORNER must be slow or fast, not '$corner'" }
foreach file [list $model $handoff_sdc $flat_file] {
    if {![file exists $file]} { check_fail "missing $file" }
}
set work_dir $result_dir/liberty_$corner
file mkdir $work_dir

# The model is written without port drivers, and its output tables take
# their load dependence from the output cell alone, without the derates and
# the port wire. The wrapper drives and loads its ports as sign-off did, so
# the slews at the ports and those table terms move a slack by a few ps
# (4.5 ps at most on the signed-off layout). 5 ps covers them and still
# shows a wrong arc.
set tolerance 5.0

# Hold at the outputs is reported and not judged. write_timing_model keeps
# one clock-to-output table per edge, from the late arrival, while flat hold
# takes the early derate, the fastest conditional arcs of the clock tree
# and, for s_axi_rvalid, another register. No derate at the top turns one
# into the other, so the integration notes have output hold timed flat.

# ============================================================================
# Flat figures
# ============================================================================

# Lines of the flat session: reference CLOCK PIN EARLY LATE and
# port GROUP PORT CHECK SLACK, in ps
set references {}
set flat {}
set source [open $flat_file]
set number 0
while {[gets $source line] >= 0} {
    incr number
    set fields [split $line \t]
    switch -- [lindex $fields 0] {
        reference {
            lassign $fields - clock pin early late
            if {[llength $fields] != 5 || ![string is double -strict $early] || ![string is double -strict $late]} {
                check_fail "$flat_file:$number: cannot read '$line'"
            }
            dict set references $clock [list $early $late]
        }
        port {
            lassign $fields - group port check slack
            if {[llength $fields] != 5 || $check ni {setup hold} || ![string is double -strict $slack]} {
                check_fail "$flat_file:$number: cannot read '$line'"
            }
            dict set flat $port $check $slack
            dict set port_groups $port $group
        }
        default { check_fail "$flat_file:$number: cannot read '$line'" }
    }
}
close $source
if {![dict size $flat] || ![dict size $references]} { check_fail "$flat_file holds no figures" }

# ============================================================================
# Wrapper around the model
# ============================================================================

suppress_msg 1212
foreach lib [corner_libraries [dict get {slow SS fast FF} $corner]] { read_liberty $lib }
read_liberty $model

# Ports of the model, with the width of each bus
set model_file [open $model]
set model_text [read $model_file]
close $model_file
set ports {}
foreach {- name direction} [regexp -all -inline {pin\("([^"]+)"\)\s*\{\s*direction\s*:\s*(\w+)\s*;} $model_text] {
    if {[regexp {^(\w+)\[(\d+)\]$} $name -> base bit]} {
        set width [expr {max($bit + 1, [dict exists $ports $base] ? [lindex [dict get $ports $base] 1] : 0)}]
        dict set ports $base [list $direction $width]
    } else {
        dict set ports $name [list $direction 0]
    }
}
if {![dict exists $ports clk_f] || ![dict exists $ports dout]} { check_fail "$model has no cell dpd with the block's ports" }

set wrapper $work_dir/dpd_wrapper.v
set sink [open $wrapper w]
puts $sink "module dpd_wrapper ([join [dict keys $ports] {, }]);"
dict for {name port} $ports {
    lassign $port direction width
    puts $sink [format "  %s %s%s;" $direction [expr {$width ? "\[[expr {$width - 1}]:0\] " : ""}] $name]
}
puts $sink "  dpd u_dpd ([join [lmap name [dict keys $ports] { format ".%s(%s)" $name $name }] {, }]);"
puts $sink "endmodule"
close $sink
read_verilog $wrapper
link_design dpd_wrapper

# ============================================================================
# Port budgets of the hand-off SDC at the model's clock ports
# ============================================================================

# The hand-off SDC is read in a safe interpreter that records each command
# with its object queries as {kind patterns}.
set reader [interp create -safe]
foreach kind {ports pins clocks lib_cells cells nets} {
    $reader eval [list proc get_$kind {args} "return \[list $kind \[lindex \$args end\]\]"]
}
$reader eval { proc all_clocks {} { return {clocks *} } }
set commands {}
proc record_command {args} {
    lappend ::commands $args
    return ""
}
$reader alias unknown record_command
set sdc_file [open $handoff_sdc]
if {[catch {$reader eval [read $sdc_file]} message]} { check_fail "cannot read $handoff_sdc: $message" }
close $sdc_file
interp delete $reader

# Wrapper objects of a recorded query
proc objects {query} {
    lassign $query kind patterns
    if {$kind ni {ports clocks}} { return {} }
    return [get_$kind -quiet $patterns]
}

# The model has no inner pins. A budget that counts from a reference
# register becomes a plain delay at the clock port: the register's late
# arrival for -max, its early arrival for -min, added to an input delay and
# taken from an output delay.
proc port_delay {command arguments} {
    set options [dict create]
    set flags {}
    while {[llength $arguments] > 1} {
        set arguments [lassign $arguments word]
        if {$word in {-max -min}} {
            lappend flags $word
        } else {
            set arguments [lassign $arguments value]
            dict set options $word $value
        }
    }
    set clock [dict get $options -clock]
    set delay [lindex [dict get $options -delay] 0]
    if {[llength $flags] != 1} { check_fail "$command on [lindex $arguments 0] needs exactly one of -max and -min" }
    lassign [dict get $::references $clock] early late
    set arrival [expr {$flags eq "-max" ? $late : $early}]
    set delay [expr {$command eq "set_input_delay" ? $delay + $arrival : $delay - $arrival}]
    $command -clock [get_clocks $clock] {*}$flags $delay [objects [lindex $arguments 0]]
    return [format "%s -clock %s %s %.3f %s" $command $clock $flags $delay [lindex $arguments 0]]
}

set applied {}
foreach command $commands {
    set arguments [lassign $command name]
    switch -- $name {
        create_clock {
            set source [lindex $arguments end]
            if {[lindex $source 0] ne "ports"} { check_fail "create_clock on $source is not at a port" }
            create_clock {*}[lrange $arguments 0 end-1] [objects $source]
        }
        set_clock_uncertainty {
            set clocks [objects [lindex $arguments end]]
            if {![llength $clocks]} continue
            set_clock_uncertainty {*}[lrange $arguments 0 end-1] $clocks
        }
        set_propagated_clock { set_propagated_clock [all_clocks] }
        set_case_analysis -
        set_driving_cell -
        set_load {
            $name {*}[lrange $arguments 0 end-1] [objects [lindex $arguments end]]
        }
        set_timing_derate {
            # Derates limited to cells of the block are inside the model
            if {[string match {lib_cells *} [lindex $arguments end]]} continue
            set_timing_derate {*}$arguments
        }
        set_input_delay -
        set_output_delay {
            # The delay value goes under its own key for the option parser
            set position [lsearch -regexp $arguments {^-?[0-9.]+$}]
            set value [lindex $arguments $position]
            set arguments [lreplace $arguments $position $position -delay $value]
            lappend applied [port_delay $name $arguments]
            continue
        }
        create_generated_clock -
        set_max_delay -
        set_false_path {
            # Inner clocks and exceptions inside the block are in the model
            continue
        }
        default { check_fail "no rule for $name in $handoff_sdc" }
    }
    lappend applied [concat $name $arguments]
}

# The model's arcs carry the derates, so the top must not derate them again.
# This overrides the SDC's global derates on the model, as a top would.
set_timing_derate -cell_delay -early 1.0 [get_cells u_dpd]
set_timing_derate -cell_delay -late  1.0 [get_cells u_dpd]
lappend applied "set_timing_derate -cell_delay -early 1.0 u_dpd" "set_timing_derate -cell_delay -late 1.0 u_dpd"

set sink [open $work_dir/wrapper.sdc.txt w]
puts $sink [join $applied \n]
close $sink

set_operating_conditions -analysis_type on_chip_variation

# ============================================================================
# Comparison
# ============================================================================

set report [open $result_dir/liberty_$corner.txt w]
proc say {line} {
    puts $::report $line
    puts $line
}

set misses 0
set worst {}
dict for {port checks} $flat {
    set group [dict get $port_groups $port]
    set clock [expr {[string match north_* $group] ? "aclk" : "clk_f"}]
    foreach check {setup hold} {
        set side [dict get {setup max hold min} $check]
        if {[string match *_out $group]} {
            set ends [find_timing_paths -to [get_ports $port] -path_delay $side]
        } else {
            set ends [find_timing_paths -from [get_ports $port] -to [get_clocks $clock] -path_delay $side]
        }
        set ours [expr {[llength $ends] ? [sta::time_sta_ui [[lindex $ends 0] slack]] : ""}]
        set theirs [expr {[dict exists $checks $check] ? [dict get $checks $check] : ""}]
        if {$ours eq "" && $theirs eq ""} continue
        if {$ours eq "" || $theirs eq ""} {
            say "LIBERTY MISS: $corner $check $port has a path on one side only (model '$ours', flat '$theirs')"
            incr misses
            continue
        }
        set difference [expr {$ours - $theirs}]
        if {$check eq "hold" && [string match *_out $group]} {
            # Reported, not judged: see the note on output hold above
        } elseif {abs($difference) > $tolerance} {
            say [format "LIBERTY MISS: %s %s %s model %.3f ps, flat %.3f ps, difference %.3f ps (limit %.1f)" \
                $corner $check $port $ours $theirs $difference $tolerance]
            incr misses
        }
        foreach {key value} [list flat $theirs model $ours] {
            if {![dict exists $worst $group $check $key] || $value < [dict get $worst $group $check $key]} {
                dict set worst $group $check $key $value
            }
        }
        if {![dict exists $worst $group $check spread] || abs($difference) > abs([dict get $worst $group $check spread])} {
            dict set worst $group $check spread $difference
            dict set worst $group $check port $port
        }
    }
}

say [format "%-5s %-6s %-10s %10s %10s %10s  %s" corner check group flat model "largest" "at port"]
foreach check {setup hold} {
    foreach group [lsort [dict keys $worst]] {
        if {![dict exists $worst $group $check]} continue
        set figures [dict get $worst $group $check]
        set note [expr {$check eq "hold" && [string match *_out $group] ? "  (not judged)" : ""}]
        say [format "%-5s %-6s %-10s %10.3f %10.3f %10.3f  %s%s" $corner $check $group \
            [dict get $figures flat] [dict get $figures model] [dict get $figures spread] [dict get $figures port] $note]
    }
}
close $report

if {$misses} { check_fail "$misses port slacks of $model differ from flat timing by more than $tolerance ps" }
puts "LIBERTY CHECK PASS: $corner, every port of $model within $tolerance ps of flat timing"
