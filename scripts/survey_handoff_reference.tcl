# ----------------------------------------------------------------------------
# survey_handoff_reference.tcl : clock arrivals for the hand-off port budgets
# ----------------------------------------------------------------------------

source flow/common.tcl
source scripts/open_icg_libraries.tcl

proc survey_fail {message} {
    puts "HANDOFF SURVEY FAIL: $message"
    exit 1
}
proc flow_fail {message} { survey_fail $message }

proc setting {name default} {
    expr {[info exists ::env($name)] ? $::env($name) : $default}
}

# One mode and one corner a session, because with several corners in one
# session a generated clock's latency mixes the corners
set mode       [setting HANDOFF_MODE ""]
set corner     [setting HANDOFF_CORNER ""]
set views_dir  [setting VIEWS_DIR ""]
set target     [setting HANDOFF_SURVEY ""]
set source_sdc constraints/$mode[setting SDC_SUFFIX ""].sdc
if {$mode ni {func shift}} { survey_fail "HANDOFF_MODE must be func or shift, not '$mode'" }
if {$corner ni {slow fast}} { survey_fail "HANDOFF_CORNER must be slow or fast, not '$corner'" }
if {$target eq ""} { survey_fail "HANDOFF_SURVEY names no output file" }
set kit_corner [dict get {slow SS fast FF} $corner]
foreach file [list $views_dir/dpd.v $views_dir/dpd_$corner.spef $source_sdc] {
    if {![file exists $file]} { survey_fail "missing $file" }
}

# ============================================================================
# Hand-off netlist and parasitics, then the source SDC
# ============================================================================

suppress_msg 1212
foreach lib [open_icg_libraries $kit_corner $views_dir/work/libraries] { read_liberty $lib }
foreach macro $macro_names { read_liberty $lib_dir/$macro.lib }
read_verilog $views_dir/dpd.v
link_design dpd
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1

# The helper measures arrivals while the SDC is read: parasitics first
read_spef $views_dir/dpd_$corner.spef
set ::clock_tree_built 1
read_constraints $source_sdc

# ============================================================================
# Budget variables and the helper's pick
# ============================================================================

set sdc_file [open $source_sdc]
set sdc_text [read $sdc_file]
close $sdc_file

set budgets {}
foreach {- name} [regexp -all -line -inline {^\s*set\s+(\w+)\s+\[at_mean_arrival\s} $sdc_text] {
    set value [set ::$name]
    if {[llength $value] != 4 || [lindex $value 0] ne "-clock" || [lindex $value 2] ne "-reference_pin"} {
        survey_fail "$name resolved to '$value' without a reference pin; the clocks must be propagated"
    }
    dict set budgets $name [list [lindex $value 1] [get_full_name [lindex $value 3]]]
}
if {![dict size $budgets]} { survey_fail "$source_sdc sets no budget from at_mean_arrival" }

# ============================================================================
# Arrivals at the flip-flop clock pins
# ============================================================================

# Earliest and latest rising arrival of CLOCK at a pin, in ps, as the timer
# counts a reference pin's arrival for -min and -max budgets
proc arrivals {pin clock} {
    set vertex [lindex [$pin vertices] 0]
    set found {}
    foreach side {min max} {
        set paths [$vertex path_iterator rise $side]
        while {[$paths has_next]} {
            set path [$paths next]
            if {[regexp "^\\S+ \\S+ \\S+ $clock \\^ \\(clock prop" [$path tag]]} {
                dict lappend found $side [sta::time_sta_ui [$path arrival]]
            }
        }
        $paths finish
    }
    if {![dict exists $found min] || ![dict exists $found max]} { return {} }
    return [list [tcl::mathfunc::min {*}[dict get $found min]] [tcl::mathfunc::max {*}[dict get $found max]]]
}

# Arrivals are searched afresh after the last constraint
sta::find_timing_cmd 1

set sink [open $target.tmp w]
puts $sink "corner\t$corner"
set clocks {}
dict for {name budget} $budgets {
    lassign $budget clock pin
    puts $sink "budget\t$name\t$clock\t$pin"
    if {$clock ni $clocks} { lappend clocks $clock }
}
# Whether the clock's edges reach a pin, rising or falling
proc carries_clock {pin clock} {
    foreach vertex [$pin vertices] {
        foreach edge {rise fall} {
            set paths [$vertex path_iterator $edge max]
            while {[$paths has_next]} {
                if {[regexp "^\\S+ \\S+ \\S+ $clock \[\\^v\] \\(clock prop" [[$paths next] tag]]} {
                    $paths finish
                    return 1
                }
            }
            $paths finish
        }
    }
    return 0
}

# The clock network's cell pins above a set of clock pins, walking back
# from each pin to its net's driver and on through the driver's inputs
# that the clock reaches
proc tree_pins {leaf_pins clock} {
    set seen {}
    set queue $leaf_pins
    while {[llength $queue]} {
        set queue [lassign $queue pin]
        foreach driver [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin] -filter "direction == output"] {
            set name [get_full_name $driver]
            if {[dict exists $seen $name]} continue
            dict set seen $name $driver
            foreach input [get_pins -quiet -of_objects [$driver instance] -filter "direction == input"] {
                set input_name [get_full_name $input]
                if {[dict exists $seen $input_name] || ![carries_clock $input $clock]} continue
                dict set seen $input_name $input
                lappend queue $input
            }
        }
    }
    return [dict values $seen]
}

foreach clock $clocks {
    set registers {}
    foreach pin [all_registers -rise_clock [get_clocks $clock] -clock_pins -edge_triggered] {
        # Flip-flops of the kit only: the RAM macros have a typical-only model
        set cell [get_property [$pin instance] ref_name]
        if {[string match *DFF* $cell] || [string match SDF* $cell]} { lappend registers $pin }
    }
    set count {register 0 tree 0}
    foreach kind {register tree} pins [list $registers [tree_pins $registers $clock]] {
        foreach pin $pins {
            set times [arrivals $pin $clock]
            if {![llength $times]} continue
            puts $sink [format "arrival\t%s\t%s\t%s\t%.4f\t%.4f" $clock $kind [get_full_name $pin] {*}$times]
            dict incr count $kind
        }
    }
    if {![dict get $count register]} { survey_fail "no flip-flop clock pin has an arrival of $clock" }
    puts "HANDOFF SURVEY: $mode $corner $clock, [dict get $count register] flip-flop clock pins,\
        [dict get $count tree] clock-tree pins"
}
puts $sink end
close $sink
file rename -force $target.tmp $target
dict for {name budget} $budgets {
    puts "HANDOFF SURVEY: $mode $corner $name counts from [lindex $budget 1]"
}
