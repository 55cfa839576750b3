# ----------------------------------------------------------------------------
# write_handoff_sdc.tcl : self-contained hand-off SDC of one mode
# ----------------------------------------------------------------------------

# Run by tclsh, after scripts/survey_handoff_reference.tcl has surveyed the
# mode at the slow and the fast corner, one session each.

proc flow_fail {message} {
    puts "FLOW ERROR: $message"
    exit 1
}

proc setting {name default} {
    expr {[info exists ::env($name)] ? $::env($name) : $default}
}

set mode       [setting HANDOFF_MODE ""]
set views_dir  [setting VIEWS_DIR ""]
set survey_dir [setting HANDOFF_SURVEYS $views_dir/work]
set source_sdc constraints/$mode[setting SDC_SUFFIX ""].sdc
set target_sdc $views_dir/dpd_$mode.sdc

# With HANDOFF_CORNER set, the file serves that corner alone
# (dpd_MODE_CORNER.sdc), and its budgets count from sign-off's own register
# at that corner, unshifted. A mode gets such a pair of files where no pin
# matches sign-off's registers at both corners (views.mk, HANDOFF_PER_CORNER).
set only_corner [setting HANDOFF_CORNER ""]
if {$only_corner ni {"" slow fast}} { flow_fail "HANDOFF_CORNER must be slow or fast, not '$only_corner'" }
if {$only_corner ne ""} { set target_sdc $views_dir/dpd_${mode}_$only_corner.sdc }
if {$mode ni {func shift}} { flow_fail "HANDOFF_MODE must be func or shift, not '$mode'" }
set surveys [dict create slow $survey_dir/handoff_${mode}_slow.tsv fast $survey_dir/handoff_${mode}_fast.tsv]
foreach file [list $source_sdc {*}[dict values $surveys]] {
    if {![file exists $file]} { flow_fail "missing $file" }
}

# A hand-off budget may differ from sign-off's by this much at either corner
set residual_limit 0.25

# ============================================================================
# Surveys of both corners
# ============================================================================

# picks:    {corner {variable {clock pin}}}, the helper's register at each corner
# arrivals: {corner {clock {pin {early late}}}}, in ps
# kinds:    {clock {pin register|tree}}
set picks {}
set arrivals {}
set kinds {}
dict for {corner file} $surveys {
    set source [open $file]
    set number 0
    set ended 0
    while {[gets $source line] >= 0} {
        incr number
        set fields [split $line \t]
        switch -- [lindex $fields 0] {
            corner {
                if {[lindex $fields 1] ne $corner} { flow_fail "$file:$number: survey of another corner" }
            }
            budget {
                if {[llength $fields] != 4} { flow_fail "$file:$number: cannot read '$line'" }
                lassign $fields - name clock pin
                dict set picks $corner $name [list $clock $pin]
            }
            arrival {
                lassign $fields - clock kind pin early late
                if {[llength $fields] != 6 || $kind ni {register tree} ||
                    ![string is double -strict $early] || ![string is double -strict $late]} {
                    flow_fail "$file:$number: cannot read '$line'"
                }
                dict set arrivals $corner $clock $pin [list $early $late]
                dict set kinds $clock $pin $kind
            }
            end { set ended 1 }
            default { flow_fail "$file:$number: cannot read '$line'" }
        }
    }
    close $source
    if {!$ended} { flow_fail "$file has no end record, so its survey did not finish" }
}
if {[lsort [dict keys [dict get $picks slow]]] ne [lsort [dict keys [dict get $picks fast]]]} {
    flow_fail "the surveys of $mode name different budget variables"
}

# ============================================================================
# One reference register for both corners
# ============================================================================

# Sign-off reads the source SDC one corner a session, and the helper counts
# the budgets from the register nearest the mean arrival at that corner. A
# hand-off SDC names one pin for every corner. It takes the pin whose arrival
# trails sign-off's register by the most nearly equal time at both corners,
# early and late apart, and shifts the budgets by that time: a -max budget by
# the late difference, a -min budget by the early one. A flip-flop's clock
# pin is taken where one comes within the limit, else a pin of the clock
# network above the flip-flops: registers sit on a few hundred leaf nets,
# and their slow-to-fast differences can leave a gap around sign-off's.
#
# choice: {clock {pin shift_max shift_min residual slow_pick fast_pick}}
proc candidate {clock pin} {
    upvar 1 target_early target_early target_late target_late
    lassign [dict get $::arrivals slow $clock $pin] slow_early slow_late
    lassign [dict get $::arrivals fast $clock $pin] fast_early fast_late
    set max_slow [expr {$target_late(slow) - $slow_late}]
    set max_fast [expr {$target_late(fast) - $fast_late}]
    set min_slow [expr {$target_early(slow) - $slow_early}]
    set min_fast [expr {$target_early(fast) - $fast_early}]
    # Rounded to the 0.01 ps that the SDC carries
    set shift_max [expr {round(50.0 * ($max_slow + $max_fast)) / 100.0}]
    set shift_min [expr {round(50.0 * ($min_slow + $min_fast)) / 100.0}]
    set residual [tcl::mathfunc::max \
        [expr {abs($max_slow - $shift_max)}] [expr {abs($max_fast - $shift_max)}] \
        [expr {abs($min_slow - $shift_min)}] [expr {abs($min_fast - $shift_min)}]]
    return [list $pin $shift_max $shift_min $residual [expr {abs($shift_max) + abs($shift_min)}]]
}

# The smaller residual, then the smaller shift
proc better {one other} {
    if {![llength $other]} { return $one }
    if {[lindex $one 3] < [lindex $other 3] - 1e-6} { return $one }
    if {[lindex $one 3] < [lindex $other 3] + 1e-6 && [lindex $one 4] < [lindex $other 4]} { return $one }
    return $other
}

set choice {}
dict for {name pick} [dict get $picks slow] {
    lassign $pick clock slow_pick
    lassign [dict get $picks fast $name] fast_clock fast_pick
    if {$fast_clock ne $clock} { flow_fail "$name counts from $clock at slow and $fast_clock at fast" }
    if {[dict exists $choice $clock]} continue
    foreach corner {slow fast} pick [list $slow_pick $fast_pick] {
        if {![dict exists $arrivals $corner $clock $pick]} {
            flow_fail "the $corner survey has no arrival of $clock at its own pick $pick"
        }
        lassign [dict get $arrivals $corner $clock $pick] target_early($corner) target_late($corner)
    }
    if {$only_corner ne ""} {
        set pin [expr {$only_corner eq "slow" ? $slow_pick : $fast_pick}]
        dict set choice $clock [list $pin 0.0 0.0 0.0 $slow_pick $fast_pick]
        puts "FLOW: $clock budgets count from $pin, sign-off's register at the $only_corner corner"
        continue
    }
    set best [dict create register {} tree {}]
    dict for {pin kind} [dict get $kinds $clock] {
        if {![dict exists $arrivals slow $clock $pin] || ![dict exists $arrivals fast $clock $pin]} continue
        dict set best $kind [better [candidate $clock $pin] [dict get $best $kind]]
    }
    set register [dict get $best register]
    if {![llength $register]} { flow_fail "no flip-flop has an arrival of $clock at both corners" }
    set chosen [expr {[lindex $register 3] <= $residual_limit ? $register : [better [dict get $best tree] $register]}]
    lassign $chosen pin shift_max shift_min residual
    puts [format "FLOW: %s: best flip-flop %s, residual %.3f ps" $clock [lindex $register 0] [lindex $register 3]]
    if {$residual > $residual_limit} {
        flow_fail [format "no reference for %s within %.2f ps of sign-off's at both corners (best %s, %.3f ps)" \
            $clock $residual_limit $pin $residual]
    }
    dict set choice $clock [list $pin $shift_max $shift_min $residual $slow_pick $fast_pick]
    puts [format "FLOW: %s budgets count from %s, shifted by %+.2f ps (max) and %+.2f ps (min), residual %.3f ps" \
        $clock $pin $shift_max $shift_min $residual]
}

# ============================================================================
# Resolved text of each variable
# ============================================================================

# A port budget resolved by the sign-off helper becomes its clock and the
# chosen reference pin. Other variables keep the text they were set from.
proc resolved_words {name} {
    lassign [dict get $::picks slow $name] clock
    set pin [lindex [dict get $::choice $clock] 0]
    return "-clock $clock \\\n    -reference_pin \[get_pins {$pin}\]"
}

proc reference_comment {name} {
    lassign [dict get $::picks slow $name] clock
    lassign [dict get $::choice $clock] pin shift_max shift_min residual slow_pick fast_pick
    set lines [list \
        "# $clock budgets count from the register nearest the mean arrival of $clock," \
        "# [expr {$slow_pick eq $fast_pick ? "$slow_pick at both corners." : "$slow_pick at slow and"}]"]
    if {$slow_pick ne $fast_pick} { lappend lines "# $fast_pick at fast." }
    if {$::only_corner ne ""} {
        lappend lines "# This file serves the $::only_corner corner alone, and they are written against" \
            "# $pin, unshifted."
        return $lines
    }
    lappend lines \
        "# They are written against $pin:" \
        [format "# that register's late arrival is %+.2f ps and its early arrival %+.2f ps" $shift_max $shift_min] \
        [format "# from this pin's at both corners, to within %.2f ps. Each -max budget" $residual] \
        "# below is moved by the late figure and each -min budget by the early one:" \
        "# added to an input delay, taken from an output delay."
    return $lines
}

# Replaces each $name and {*}$name of a command by its resolved text. A
# command that uses a port budget gets its -max or -min value shifted.
proc substitute {command} {
    global resolved
    set result ""
    set start 0
    set budget ""
    foreach range [regexp -all -inline -indices {\{\*\}\$\w+|\$\w+} $command] {
        lassign $range first last
        set name [string trimleft [string range $command $first $last] "\{*\}\$"]
        if {![dict exists $resolved $name]} {
            flow_fail "cannot resolve \$$name in: [string trim $command]"
        }
        if {[dict exists $::picks slow $name]} { set budget $name }
        append result [string range $command $start [expr {$first - 1}]] [dict get $resolved $name]
        set start [expr {$last + 1}]
    }
    append result [string range $command $start end]
    if {$budget eq ""} { return $result }

    if {![regexp {^\s*(set_input_delay|set_output_delay)\s} $command -> kind]} {
        flow_fail "a port budget outside set_input_delay and set_output_delay: [string trim $command]"
    }
    if {![regexp -indices {\s(-max|-min)\s+(-?[0-9]+(?:\.[0-9]+)?)\s} $result -> side value]} {
        flow_fail "no literal -max or -min value in: [string trim $command]"
    }
    lassign [dict get $::picks slow $budget] clock
    lassign [dict get $::choice $clock] - shift_max shift_min
    set shift [expr {[string range $result {*}$side] eq "-max" ? $shift_max : $shift_min}]
    set number [string range $result {*}$value]
    set number [expr {$kind eq "set_input_delay" ? $number + $shift : $number - $shift}]
    set text [string trimright [string trimright [format %.2f $number] 0] .]
    if {$text in {"" "-" "-0"}} { set text 0 }
    return [string replace $result {*}$value $text]
}

# ============================================================================
# Hand-off SDC
# ============================================================================

set source   [open $source_sdc]
set lines    [split [string trimright [read $source] \n] \n]
close $source

# The source's banner gives way to this file's own
set banner_end [lsearch -exact $lines ""]
set title [dict get {
    func  "functional mode constraints of dpd, hand-off"
    shift "scan shift mode constraints of dpd, hand-off"} $mode]
if {$only_corner eq ""} {
    set output [list \
        "# [string repeat - 76]" \
        "# dpd_$mode.sdc : $title" \
        "# [string repeat - 76]" \
        "" \
        "# Generated by scripts/write_handoff_sdc.tcl from $source_sdc and the" \
        "# clock arrivals of the hand-off netlist and parasitics at the slow and the" \
        "# fast corner. It sources no file and needs no Tcl variable, and is read" \
        "# the same at every corner. Port budgets name the clock pin they count" \
        "# from, as found on this layout, so they hold for this layout only."]
} else {
    set output [list \
        "# [string repeat - 76]" \
        "# dpd_${mode}_$only_corner.sdc : $title, $only_corner corner" \
        "# [string repeat - 76]" \
        "" \
        "# Generated by scripts/write_handoff_sdc.tcl from $source_sdc and the" \
        "# clock arrivals of the hand-off netlist and parasitics at the $only_corner" \
        "# corner. It sources no file and needs no Tcl variable, and serves the" \
        "# $only_corner corner alone: no pin of this layout matches sign-off's" \
        "# reference registers at both corners closely enough for one file. Port" \
        "# budgets name the clock pin they count from, as found on this layout, so" \
        "# they hold for this layout only."]
}
if {$mode eq "shift"} {
    lappend output "" \
        "# scan_mode holds SE of the root ICGs at 1, and OpenSTA then passes no edge" \
        "# through the kit's ICG clock arc, whose condition names SE. Time this mode" \
        "# with that condition removed from the ICG cells, as sign-off does, or" \
        "# every clk_h and clk_q register goes untimed."
}

set resolved {}
set command  ""
set drivers_noted 0
foreach line [lrange $lines $banner_end end] {
    if {$command eq "" && [regexp {^\s*(#|$)} $line]} {
        lappend output $line
        continue
    }
    append command $line \n
    if {![info complete $command]} continue

    if {[regexp {^\s*source\s} $command]} {
        # The sign-off helper is not part of the hand-off

    } elseif {[regexp {^\s*set\s+(\w+)\s+(.*)$} $command -> name value]} {
        set value [string trim $value]
        if {[string match {\[at_mean_arrival *} $value]} {
            if {![dict exists $picks slow $name]} { flow_fail "the surveys have no budget $name" }
            dict set resolved $name [resolved_words $name]
            lappend output {*}[reference_comment $name]
        } else {
            dict set resolved $name $value
        }

    } elseif {[regexp {^\s*if\s} $command]} {
        # Clock propagation is conditional in the source, for the flow stages
        # before the tree. The hand-off describes the built trees.
        if {![string match *clock_tree_built* [lindex $command 1]] || [llength $command] != 3} {
            flow_fail "unexpected conditional in $source_sdc: [string trim $command]"
        }
        foreach body_line [split [string trim [lindex $command 2]] \n] {
            lappend output [substitute [string trim $body_line]]
        }

    } else {
        if {!$drivers_noted && [regexp {^\s*set_driving_cell\s} $command]} {
            lappend output \
                "# Sign-off timed the port budgets with these drivers and loads. They stand" \
                "# for the neighbours' cells until the top level replaces them, and the" \
                "# timing models are written without the drivers."
            set drivers_noted 1
        }
        lappend output [string trimright [substitute $command] \n]
    }
    set command ""
}
if {$command ne ""} { flow_fail "$source_sdc ends inside a command" }

# No helper call or variable may survive
set text [join $output \n]\n
foreach pattern {at_mean_arrival mean_clock_arrival /opt/signoff clock_tree_built} {
    if {[string first $pattern $text] >= 0} { flow_fail "$target_sdc still refers to $pattern" }
}

set sink [open $target_sdc.tmp w]
puts -nonewline $sink $text
close $sink
file rename -force $target_sdc.tmp $target_sdc
puts "FLOW: wrote $target_sdc with [dict size $resolved] resolved variables"
