# ----------------------------------------------------------------------------
# clock_report.tcl : insertion delay and crossing skew of the clock trees
# ----------------------------------------------------------------------------

namespace eval clock_report {

    # Insertion targets at the slow corner, the window around them, and the
    # skew limit within a domain and at every crossing register pair (ps)
    variable targets      {clk_f 350 clk_h 420 clk_q 420}
    variable window       20
    variable skew_limit   80
    variable domains      {clk_f clk_h clk_q aclk}
    variable domain_pairs {{clk_f clk_h} {clk_f clk_q} {clk_h clk_q}}

    # ========================================================================
    # Arrivals
    # ========================================================================

    # Rising-edge latency of each clock at a pin, midway between the early
    # and the late arrival of the named corner
    proc pin_latencies {pin corner} {
        set vertex [lindex [$pin vertices] 0]
        set times {}
        foreach side {min max} {
            set paths [$vertex path_iterator rise $side]
            while {[$paths has_next]} {
                set path [$paths next]
                if {![regexp {^\S+ (\S+) \S+ (\S+) \^ \(clock prop\)} [$path tag] -> path_corner clock]} continue
                if {$path_corner ne $corner} continue
                set edge [[sta::find_clock $clock] time rise]
                dict lappend times $clock [sta::time_sta_ui [expr {[$path arrival] - $edge}]]
            }
            $paths finish
        }
        return [dict map {clock values} $times {
            expr {([tcl::mathfunc::min {*}$values] + [tcl::mathfunc::max {*}$values]) / 2.0}
        }]
    }

    # Clock sinks by kind: {registers|macros} -> instance -> {pin clock latency}.
    # A sink reached by more than one clock is an error, because its domain
    # would be ambiguous.
    proc sinks {corner} {
        sta::worst_slack_cmd max
        set found {}
        foreach pin [all_registers -clock_pins] {
            if {[[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]} continue
            add_sink found registers $pin $corner
        }
        foreach inst [[ord::get_db_block] getInsts] {
            if {![[$inst getMaster] isBlock]} continue
            foreach pin [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == input"] {
                add_sink found macros $pin $corner
            }
        }
        return $found
    }

    proc add_sink {found_name kind pin corner} {
        upvar 1 $found_name found
        set latencies [pin_latencies $pin $corner]
        if {![dict size $latencies]} return
        if {[dict size $latencies] > 1} {
            error "[get_full_name $pin] is reached by clocks [dict keys $latencies]"
        }
        set instance [get_full_name [$pin instance]]
        dict set found $kind $instance [list [get_full_name $pin] {*}$latencies]
    }

    # ========================================================================
    # Crossings
    # ========================================================================

    # Register and macro pairs with a timed path from one clock to the other:
    # a list of {launch capture} instance names
    proc crossing_pairs {sinks launch_clock capture_clock} {
        set ends [find_timing_paths -from [get_clocks $launch_clock] -to [get_clocks $capture_clock] \
            -path_delay max -group_path_count 1000000 -endpoint_path_count 1 -slack_max 1e30]
        set pairs {}
        foreach end $ends {
            set endpoint [get_property $end endpoint]
            set capture [get_full_name [$endpoint instance]]
            if {[sink_clock $sinks $capture] ne $capture_clock} continue
            foreach start [get_fanin -to $endpoint -startpoints_only -flat] {
                set launch [get_full_name [$start instance]]
                if {[sink_clock $sinks $launch] eq $launch_clock} {
                    dict set pairs [list $launch $capture] 1
                }
            }
        }
        return [dict keys $pairs]
    }

    proc sink_clock {sinks instance} {
        foreach kind {registers macros} {
            if {[dict exists $sinks $kind $instance]} { return [lindex [dict get $sinks $kind $instance] 1] }
        }
        return ""
    }

    proc sink_latency {sinks instance} {
        foreach kind {registers macros} {
            if {[dict exists $sinks $kind $instance]} { return [lindex [dict get $sinks $kind $instance] 2] }
        }
        error "$instance is no clock sink"
    }

    # Both directions of each domain pair: {pair {count worst launch capture}}
    proc crossing_skews {sinks} {
        variable domain_pairs
        set result {}
        foreach pair $domain_pairs {
            lassign $pair first second
            set worst  -1.0
            set count  0
            set detail {}
            foreach direction [list $pair [list $second $first]] {
                foreach item [crossing_pairs $sinks {*}$direction] {
                    lassign $item launch capture
                    set skew [expr {abs([sink_latency $sinks $launch] - [sink_latency $sinks $capture])}]
                    incr count
                    if {$skew > $worst} {
                        set worst $skew
                        set detail [list $launch $capture]
                    }
                }
            }
            dict set result [join $pair /] [list $count $worst {*}$detail]
        }
        return $result
    }

    # ========================================================================
    # Statistics
    # ========================================================================

    # {count mean min max} of one clock's sinks of one kind
    proc domain_statistics {sinks kind clock} {
        set values {}
        if {[dict exists $sinks $kind]} {
            dict for {instance item} [dict get $sinks $kind] {
                if {[lindex $item 1] eq $clock} { lappend values [lindex $item 2] }
            }
        }
        if {![llength $values]} { return {0 0 0 0} }
        return [list [llength $values] [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] \
            [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
    }

    # Checks every target at one corner; returns the report lines and the
    # number of misses. The insertion targets count at the slow corner only.
    proc judge {sinks corner} {
        variable targets
        variable window
        variable skew_limit
        variable domains
        set lines {}
        set misses 0

        foreach clock $domains {
            lassign [domain_statistics $sinks registers $clock] count mean low high
            if {!$count} {
                lappend lines "CHECK MISS: $clock reaches no register"
                incr misses
                continue
            }
            set spread [expr {$high - $low}]
            lappend lines [format "%-6s registers %5d  mean %6.1f  min %6.1f  max %6.1f  spread %5.1f ps" \
                $clock $count $mean $low $high $spread]
            if {$spread > $skew_limit} {
                lappend lines [format "CHECK MISS: %s register spread %.1f ps over %d ps" $clock $spread $skew_limit]
                incr misses
            }
            if {$corner eq "slow" && [dict exists $targets $clock]} {
                set target [dict get $targets $clock]
                if {abs($mean - $target) > $window} {
                    lappend lines [format "CHECK MISS: %s mean insertion %.1f ps, target %d +- %d ps" \
                        $clock $mean $target $window]
                    incr misses
                }
            }

            # Macros against the span of their domain's registers
            lassign [domain_statistics $sinks macros $clock] macro_count macro_mean macro_low macro_high
            if {$macro_count} {
                set all_spread [expr {max($high, $macro_high) - min($low, $macro_low)}]
                lappend lines [format "%-6s macros    %5d  mean %6.1f  min %6.1f  max %6.1f  spread with registers %5.1f ps" \
                    $clock $macro_count $macro_mean $macro_low $macro_high $all_spread]
                if {$all_spread > $skew_limit} {
                    lappend lines [format "CHECK MISS: %s spread with macros %.1f ps over %d ps" \
                        $clock $all_spread $skew_limit]
                    incr misses
                }
            }
        }

        dict for {pair item} [crossing_skews $sinks] {
            lassign $item count worst launch capture
            if {!$count} {
                lappend lines "CHECK MISS: no crossing register pair found for $pair"
                incr misses
                continue
            }
            lappend lines [format "%-11s crossing pairs %5d  worst skew %5.1f ps  (%s -> %s)" \
                $pair $count $worst $launch $capture]
            if {$worst > $skew_limit} {
                lappend lines [format "CHECK MISS: %s crossing skew %.1f ps over %d ps" $pair $worst $skew_limit]
                incr misses
            }
        }
        return [list $lines $misses]
    }

    # ========================================================================
    # Sessions
    # ========================================================================

    # A database with one corner's libraries and the SDC. With both corners
    # in one session a generated clock's early latency mixes them, which put
    # clk_h and clk_q about 30 ps early at the slow corner.
    proc load_corner {odb_file corner} {
        global platform_dir vt_tags macro_names lib_dir func_sdc
        source $platform_dir/liberty_suppressions.tcl
        read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
        foreach tag $vt_tags {
            read_lef $platform_dir/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
        }
        foreach macro $macro_names {
            read_lef $platform_dir/lef/$macro.lef
        }
        define_corners $corner
        set kit_corner [dict get {slow SS fast FF} $corner]
        foreach lib [corner_libraries $kit_corner] { read_liberty -corner $corner $lib }
        foreach macro $macro_names { read_liberty -corner $corner $lib_dir/$macro.lib }
        read_db $odb_file
        read_constraints $func_sdc
        set_flow_rc
        set_flow_dont_use
    }

    # ========================================================================
    # Slack of a flow stage
    # ========================================================================

    # Setup and hold WNS and TNS at each loaded corner, written to the
    # stage's report; the flow stages use it, it judges nothing
    proc slack_summary {stage corners} {
        global build
        set report [open $build/reports/$stage.slack.txt w]
        foreach corner $corners {
            set line "FLOW: $stage $corner"
            foreach check {setup hold} side {max min} {
                set ends [find_timing_paths -scenes $corner -path_delay $side -group_path_count 1000000 \
                    -endpoint_path_count 1 -slack_max 0]
                set wns 0.0
                set tns 0.0
                foreach end $ends {
                    set slack [sta::time_sta_ui [$end slack]]
                    set wns [expr {min($wns, $slack)}]
                    set tns [expr {$tns + $slack}]
                }
                append line [format "  %s WNS %7.1f TNS %9.1f ps (%d)" $check $wns $tns [llength $ends]]
            }
            puts $line
            puts $report $line
        }
        close $report
    }
}

# Sourced with clock_report_procs_only set, the file only defines the
# procedures, which the clock tree stage uses to steer the trees
if {[info exists clock_report_procs_only] && $clock_report_procs_only} return

# ============================================================================
# Session: one corner of one database
# ============================================================================

source flow/common.tcl

set odb_file [expr {[info exists ::env(CLOCK_ODB)] ? $::env(CLOCK_ODB) : "$build/final.odb"}]
set corner   [expr {[info exists ::env(CLOCK_CORNER)] ? $::env(CLOCK_CORNER) : "slow"}]
set report_file [expr {[info exists ::env(CLOCK_REPORT)] ? $::env(CLOCK_REPORT) : ""}]
if {$corner ni {slow fast}} { flow_fail "CLOCK_CORNER must be slow or fast, not '$corner'" }
if {![file exists $odb_file]} { flow_fail "no database $odb_file" }

# Tighter or other targets for a test
if {[info exists ::env(CLOCK_TARGETS)] && $::env(CLOCK_TARGETS) ne ""} {
    namespace eval clock_report { source $::env(CLOCK_TARGETS) }
}

set ::clock_tree_built 1
clock_report::load_corner $odb_file $corner

# Parasitics: a given SPEF, else extraction of a routed database, else the
# placement estimate
set block [ord::get_db_block]
set routed 0
foreach net [$block getNets] {
    if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} { set routed 1; break }
}
if {[info exists ::env(CLOCK_SPEF)] && $::env(CLOCK_SPEF) ne ""} {
    read_spef -corner $corner $::env(CLOCK_SPEF)
    set parasitics "SPEF $::env(CLOCK_SPEF)"
} elseif {$routed} {
    # The extracted values reach the timer only through a SPEF
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
    close [file tempfile spef_file .spef]
    write_spef $spef_file
    read_spef -corner $corner $spef_file
    file delete $spef_file
    set parasitics "extracted"
} else {
    estimate_parasitics -placement
    set parasitics "placement estimate"
}

set sinks [clock_report::sinks $corner]
lassign [clock_report::judge $sinks $corner] lines misses

set header "CLOCK REPORT $odb_file, $corner corner, $parasitics"
set footer [expr {$misses ? "CLOCK REPORT FAIL: $misses misses at the $corner corner" \
                          : "CLOCK REPORT PASS at the $corner corner"}]
puts $header
foreach line $lines { puts $line }
puts $footer
if {$report_file ne ""} {
    set channel [open $report_file w]
    puts $channel $header
    foreach line $lines { puts $channel $line }
    puts $channel $footer
    close $channel
}
exit [expr {$misses ? 1 : 0}]
