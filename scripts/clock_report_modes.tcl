# ----------------------------------------------------------------------------
# clock_report_modes.tcl : clock report, functional and shift-only crossings apart
# ----------------------------------------------------------------------------

# The clock tree stage steers the trees with these procedures, so they stay as
# release 1.0 built its trees and are extended here
set clock_report_procs_only 1
source scripts/clock_report.tcl
unset clock_report_procs_only

namespace eval clock_report {

    variable lockup_pattern "scan_lockup_*"

    # Crossing pairs of one direction, by kind: {functional PAIRS shift PAIRS}
    proc crossing_pairs_by_kind {sinks launch_clock capture_clock} {
        variable lockup_pattern
        set ends [find_timing_paths -from [get_clocks $launch_clock] -to [get_clocks $capture_clock] \
            -path_delay max -group_path_count 1000000 -endpoint_path_count 1 -slack_max 1e30]
        set pairs {functional {} shift {}}
        foreach end $ends {
            set endpoint [get_property $end endpoint]
            set capture [get_full_name [$endpoint instance]]
            if {[sink_clock $sinks $capture] ne $capture_clock} continue
            set scan_input [string match "*/SI" [get_full_name $endpoint]]
            foreach start [get_fanin -to $endpoint -startpoints_only -flat] {
                set launch [get_full_name [$start instance]]
                if {[sink_clock $sinks $launch] ne $launch_clock} continue
                # A path into a scan input or out of a lockup latch is shift-only
                set kind [expr {$scan_input || [string match $lockup_pattern $launch] ? "shift" : "functional"}]
                dict set pairs $kind [list $launch $capture] 1
            }
        }
        return [dict map {kind found} $pairs { dict keys $found }]
    }

    # Both directions of each domain pair and kind:
    # {kind {pair {count worst launch capture}}}
    proc crossing_skews_by_kind {sinks} {
        variable domain_pairs
        set result {}
        foreach pair $domain_pairs {
            lassign $pair first second
            set best {functional {0 -1.0} shift {0 -1.0}}
            foreach direction [list $pair [list $second $first]] {
                dict for {kind items} [crossing_pairs_by_kind $sinks {*}$direction] {
                    foreach item $items {
                        lassign $item launch capture
                        set skew [expr {abs([sink_latency $sinks $launch] - [sink_latency $sinks $capture])}]
                        lappend ::clock_report::every_pair [list $kind $launch $capture $skew]
                        lassign [dict get $best $kind] count worst
                        incr count
                        if {$skew > $worst} {
                            dict set best $kind [list $count $skew $launch $capture]
                        } else {
                            dict set best $kind [lreplace [dict get $best $kind] 0 0 $count]
                        }
                    }
                }
            }
            dict for {kind item} $best {
                dict set result $kind [join $pair /] $item
            }
        }
        return $result
    }

    # Every pair found, as {kind launch capture skew}, for the listed flops
    variable every_pair {}

    # The procedures' judge reports the pairs that crossing_skews returns:
    # here, the functional ones
    variable crossing_kinds {}
    proc crossing_skews {sinks} {
        variable crossing_kinds
        set crossing_kinds [crossing_skews_by_kind $sinks]
        return [dict get $crossing_kinds functional]
    }

    # Listed flops (an ECO's new flops), each on a line of its own: its
    # clock, its insertion, the farthest other sink of its domain (registers
    # and macros) and its crossing pairs with the other synchronous domains,
    # each judged against the skew limit. A listed name that is no clock
    # sink is a miss. An aclk flop has no such pairs: its crossings to
    # clk_f are asynchronous, judged by sign-off's crossings check.
    proc judge_listed {sinks names} {
        variable every_pair
        variable skew_limit
        set lines {}
        set misses 0
        foreach name $names {
            set clock [sink_clock $sinks $name]
            if {$clock eq ""} {
                lappend lines "CHECK MISS: new flop $name is no clock sink"
                incr misses
                continue
            }
            set latency [sink_latency $sinks $name]
            set farthest 0.0
            set count 0
            set total 0.0
            foreach kind {registers macros} {
                if {![dict exists $sinks $kind]} continue
                dict for {instance item} [dict get $sinks $kind] {
                    if {[lindex $item 1] ne $clock} continue
                    incr count
                    set total [expr {$total + [lindex $item 2]}]
                    if {$instance eq $name} continue
                    set farthest [expr {max($farthest, abs([lindex $item 2] - $latency))}]
                }
            }
            set mean [expr {$total / $count}]
            set pairs 0
            set worst -1.0
            set partner ""
            foreach item $every_pair {
                lassign $item kind launch capture skew
                if {$launch ne $name && $capture ne $name} continue
                incr pairs
                if {$skew > $worst} {
                    set worst $skew
                    set partner [expr {$launch eq $name ? $capture : $launch}]
                }
            }
            set pair_text [expr {$pairs ? [format "%d crossing pairs, worst skew %.1f ps (%s)" $pairs $worst $partner] \
                                        : "no crossing pair with clk_f, clk_h or clk_q"}]
            lappend lines [format "new flop %s  %s  insertion %6.1f ps  domain mean %6.1f  farthest sink %5.1f ps  %s" \
                $name $clock $latency $mean $farthest $pair_text]
            if {$farthest > $skew_limit} {
                lappend lines [format "CHECK MISS: new flop %s lies %.1f ps from a sink of %s, over %d ps" \
                    $name $farthest $clock $skew_limit]
                incr misses
            }
            if {$pairs && $worst > $skew_limit} {
                lappend lines [format "CHECK MISS: new flop %s crossing skew %.1f ps over %d ps" $name $worst $skew_limit]
                incr misses
            }
        }
        return [list $lines $misses]
    }

    # Shift-only pairs, each domain pair on a line of its own, against the
    # same skew limit
    proc judge_shift_pairs {} {
        variable crossing_kinds
        variable skew_limit
        set lines {}
        set misses 0
        dict for {pair item} [dict get $crossing_kinds shift] {
            lassign $item count worst launch capture
            if {!$count} {
                lappend lines [format "%-11s shift-only pairs     0  (none)" $pair]
                continue
            }
            lappend lines [format "%-11s shift-only pairs %5d  worst skew %5.1f ps  (%s -> %s)" \
                $pair $count $worst $launch $capture]
            if {$worst > $skew_limit} {
                lappend lines [format "CHECK MISS: %s shift-only crossing skew %.1f ps over %d ps" \
                    $pair $worst $skew_limit]
                incr misses
            }
        }
        return [list $lines $misses]
    }
}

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
lassign [clock_report::judge_shift_pairs] shift_lines shift_misses
lappend lines {*}$shift_lines
incr misses $shift_misses

# Flops that an ECO added, one name a line (CLOCK_NEW_FLOPS); a list that
# cannot be read, or an empty one, fails
if {[info exists ::env(CLOCK_NEW_FLOPS)] && $::env(CLOCK_NEW_FLOPS) ne ""} {
    if {![file readable $::env(CLOCK_NEW_FLOPS)]} { flow_fail "no list of new flops $::env(CLOCK_NEW_FLOPS)" }
    set channel [open $::env(CLOCK_NEW_FLOPS)]
    set names [lsearch -all -inline -not -regexp [split [string trim [read $channel]] "\n"] {^\s*(#|$)}]
    close $channel
    if {![llength $names]} { flow_fail "the list of new flops $::env(CLOCK_NEW_FLOPS) is empty" }
    lassign [clock_report::judge_listed $sinks $names] listed_lines listed_misses
    lappend lines {*}$listed_lines
    incr misses $listed_misses
}

set header "CLOCK REPORT $odb_file, $corner corner, $parasitics; crossing pairs are functional, shift-only pairs (scan input or lockup latch) apart"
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
