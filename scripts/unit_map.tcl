# ----------------------------------------------------------------------------
# unit_map.tcl : unit and clock domain of every instance
# ----------------------------------------------------------------------------

source flow/common.tcl

set odb_file [expr {[info exists ::env(UNIT_ODB)] ? $::env(UNIT_ODB) : "$build/final.odb"}]
set map_file [expr {[info exists ::env(UNIT_MAP)] ? $::env(UNIT_MAP) : "$build/reports/unit_map.tsv"}]
foreach file [list $odb_file $func_sdc] {
    if {![file readable $file]} { flow_fail "no file $file" }
}
file mkdir [file dirname $map_file]

# Clocks reach the same pins at every corner, so the slow one serves
define_corners slow
source $platform_dir/liberty_suppressions.tcl
foreach lib [corner_libraries SS] { read_liberty -corner slow $lib }
foreach macro $macro_names { read_liberty -corner slow $lib_dir/$macro.lib }
read_db $odb_file
set ::clock_tree_built 1
read_constraints $func_sdc

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ============================================================================
# Instances, units and clocks
# ============================================================================

# The unit is the top-level instance that a name starts with. The lockup
# latches that the scan stitch adds belong to the scan chains.
proc name_unit {name} {
    if {[regexp {^(u_[A-Za-z0-9_]+)\.} $name -> unit]} { return $unit }
    if {[string match "scan_lockup_*" $name]} { return "scan_chains" }
    return ""
}

proc plain {name} { string map {\\ {}} $name }

# Registers and RAMs end every cone; their clock is the domain
set endpoints {}
foreach pin [all_registers -clock_pins] {
    set name   [plain [get_full_name [$pin instance]]]
    set clocks [lsort -unique [lmap clock [get_property $pin clocks] { get_name $clock }]]
    if {[llength $clocks] > 1} { flow_fail "$name is clocked by [join $clocks {, }] in func" }
    dict set endpoints $name [expr {[llength $clocks] ? [lindex $clocks 0] : "unclocked"}]
}

# Cells that pass a clock: the clocks at their outputs, else at their inputs
set clock_cells {}
foreach instance [sta::network_leaf_instances] {
    set name [plain [get_full_name $instance]]
    if {[dict exists $endpoints $name]} continue
    set found {output {} input {}}
    set pins [$instance pin_iterator]
    while {[$pins has_next]} {
        set pin [$pins next]
        set direction [sta::pin_direction $pin]
        if {$direction ni {input output}} continue
        foreach clock [get_property $pin clocks] { dict lappend found $direction [get_name $clock] }
    }
    $pins finish
    set clocks [lsort -unique [dict get $found output]]
    if {![llength $clocks]} { set clocks [lsort -unique [dict get $found input]] }
    if {[llength $clocks]} { dict set clock_cells $name $clocks }
}

# Signal pins of each instance by direction; an instance without any is a
# fill, tap or decap cell
set insts {}
foreach inst [$block getInsts] {
    set name [plain [$inst getName]]
    set inputs {}
    set outputs {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
        if {[$iterm isOutputSignal]} { lappend outputs $net } else { lappend inputs $net }
    }
    dict set insts $name [list $inst $inputs $outputs]
}

# ============================================================================
# Attribution
# ============================================================================

# Shares are dicts of label to weight that sum to one. A cell takes the
# mean of the shares of the pins that its outputs drive: an endpoint gives
# its own unit and clock, another cell its own shares.
proc normalise {shares count} {
    dict map {label weight} $shares { expr {$weight / double($count)} }
}

proc add_shares {sum_name shares} {
    upvar 1 $sum_name sum
    dict for {label weight} $shares {
        dict set sum $label [expr {([dict exists $sum $label] ? [dict get $sum $label] : 0.0) + $weight}]
    }
}

proc endpoint_shares {name} {
    global endpoints
    list [list [name_unit $name] 1.0] [list [dict get $endpoints $name] 1.0]
}

proc fanout_shares {name} {
    global insts endpoints fanout
    if {[info exists fanout($name)]} { return $fanout($name) }
    set fanout($name) {{} {}}
    set units {}
    set domains {}
    set count 0
    foreach net [lindex [dict get $insts $name] 2] {
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set sink [plain [[$iterm getInst] getName]]
            if {[dict exists $endpoints $sink]} {
                lassign [endpoint_shares $sink] unit_shares domain_shares
            } else {
                lassign [fanout_shares $sink] unit_shares domain_shares
            }
            if {![dict size $unit_shares]} continue
            add_shares units $unit_shares
            add_shares domains $domain_shares
            incr count
        }
    }
    if {$count} { set fanout($name) [list [normalise $units $count] [normalise $domains $count]] }
    return $fanout($name)
}

proc fanin_shares {name} {
    global insts endpoints fanin
    if {[info exists fanin($name)]} { return $fanin($name) }
    set fanin($name) {{} {}}
    set units {}
    set domains {}
    set count 0
    foreach net [lindex [dict get $insts $name] 1] {
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} continue
            set driver [plain [[$iterm getInst] getName]]
            if {[dict exists $endpoints $driver]} {
                lassign [endpoint_shares $driver] unit_shares domain_shares
            } else {
                lassign [fanin_shares $driver] unit_shares domain_shares
            }
            if {![dict size $unit_shares]} continue
            add_shares units $unit_shares
            add_shares domains $domain_shares
            incr count
        }
    }
    if {$count} { set fanin($name) [list [normalise $units $count] [normalise $domains $count]] }
    return $fanin($name)
}

# A cell that drives nothing, such as a dummy clock load, goes with the
# net that it loads: the shares of that net's driver
proc load_shares {name} {
    global insts endpoints
    set units {}
    set domains {}
    set count 0
    foreach net [lindex [dict get $insts $name] 1] {
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} continue
            set driver [plain [[$iterm getInst] getName]]
            if {[dict exists $endpoints $driver]} continue
            lassign [fanout_shares $driver] unit_shares domain_shares
            if {![dict size $unit_shares]} continue
            add_shares units $unit_shares
            add_shares domains $domain_shares
            incr count
        }
    }
    if {!$count} { return {{} {}} }
    return [list [normalise $units $count] [normalise $domains $count]]
}

# Named registers in 5 um bins, for cells that neither drive nor are
# driven by any register
set bin 5.0
foreach name [dict keys $endpoints] {
    if {[name_unit $name] eq ""} continue
    set box [[lindex [dict get $insts $name] 0] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    lappend located([expr {int($x / $bin)}],[expr {int($y / $bin)}]) [list $x $y $name]
}

proc nearest_register {x y} {
    global located bin
    set column [expr {int($x / $bin)}]
    set row    [expr {int($y / $bin)}]
    for {set ring 0} {$ring < 50} {incr ring} {
        set best ""
        set best_distance 1e30
        for {set i [expr {$column - $ring}]} {$i <= $column + $ring} {incr i} {
            for {set j [expr {$row - $ring}]} {$j <= $row + $ring} {incr j} {
                if {![info exists located($i,$j)]} continue
                foreach item $located($i,$j) {
                    lassign $item rx ry name
                    set distance [expr {hypot($rx - $x, $ry - $y)}]
                    if {$distance < $best_distance} { set best_distance $distance; set best $name }
                }
            }
        }
        if {$best ne ""} { return $best }
    }
    return ""
}

proc majority {shares} {
    set best ""
    set best_weight -1.0
    foreach label [lsort [dict keys $shares]] {
        if {[dict get $shares $label] > $best_weight} {
            set best $label
            set best_weight [dict get $shares $label]
        }
    }
    return $best
}

proc format_shares {shares} {
    join [lmap label [lsort [dict keys $shares]] { format "%s:%.6g" $label [dict get $shares $label] }] " "
}

# ============================================================================
# Map
# ============================================================================

set channel [open $map_file w]
puts $channel [join {instance master kind x0 y0 x1 y1 unit unit_rule unit_shares domain domain_rule domain_shares} \t]
set rules {}
set unattributed 0
dict for {name item} $insts {
    lassign $item inst inputs outputs
    set master [$inst getMaster]
    set box    [$inst getBBox]
    set unit   [name_unit $name]

    # Kind of instance
    if {[$master isBlock]} {
        set kind macro
    } elseif {[dict exists $endpoints $name]} {
        set kind register
    } elseif {![llength $inputs] && ![llength $outputs]} {
        set kind physical
    } elseif {[dict exists $clock_cells $name]} {
        set kind clock
    } elseif {$unit eq "" && ![regexp {^_[0-9]+_$} $name]} {
        set kind buffer
    } else {
        set kind logic
    }

    # Unit and domain, each with the rule that gave it
    set unit_shares   {}
    set domain_shares {}
    if {$kind eq "physical"} {
        set unit_shares   {physical 1.0}
        set domain_shares {physical 1.0}
        set unit_rule     physical
        set domain_rule   physical
    } else {
        lassign [fanout_shares $name] fanout_units fanout_domains
        lassign [load_shares $name]   load_units   load_domains
        lassign [fanin_shares $name]  fanin_units  fanin_domains
        if {$unit ne ""} {
            set unit_shares [list $unit 1.0]
            set unit_rule name
        } elseif {[dict size $fanout_units]} {
            set unit_shares $fanout_units
            set unit_rule fanout
        } elseif {![llength $outputs] && [dict size $load_units]} {
            set unit_shares $load_units
            set unit_rule load
        } elseif {[dict size $fanin_units]} {
            set unit_shares $fanin_units
            set unit_rule fanin
        }
        if {$kind in {register macro}} {
            set domain_shares [list [dict get $endpoints $name] 1.0]
            set domain_rule clock_pin
        } elseif {$kind eq "clock"} {
            set clocks [dict get $clock_cells $name]
            set domain_shares [concat {*}[lmap clock $clocks { list $clock [expr {1.0 / [llength $clocks]}] }]]
            set domain_rule tree
        } elseif {[dict size $fanout_domains]} {
            set domain_shares $fanout_domains
            set domain_rule fanout
        } elseif {![llength $outputs] && [dict size $load_domains]} {
            set domain_shares $load_domains
            set domain_rule load
        } elseif {[dict size $fanin_domains]} {
            set domain_shares $fanin_domains
            set domain_rule fanin
        }

        # Dummy clock loads and the like drive no register and are driven by
        # none, so they go with the nearest named register
        if {![dict size $unit_shares] || ![dict size $domain_shares]} {
            set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
            set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
            set neighbour [nearest_register $x $y]
            if {$neighbour ne ""} {
                if {![dict size $unit_shares]} {
                    set unit_shares [list [name_unit $neighbour] 1.0]
                    set unit_rule location
                }
                if {![dict size $domain_shares]} {
                    set domain_shares [list [dict get $endpoints $neighbour] 1.0]
                    set domain_rule location
                }
            }
        }
    }

    if {![dict size $unit_shares]} {
        set unit_shares {unattributed 1.0}
        set unit_rule none
        incr unattributed
    }
    if {![dict size $domain_shares]} {
        set domain_shares {unattributed 1.0}
        set domain_rule none
        incr unattributed
    }
    dict incr rules "$kind unit by $unit_rule, domain by $domain_rule"

    puts $channel [join [list $name [$master getName] $kind \
        [format %.3f [expr {[$box xMin] / double($dbu)}]] [format %.3f [expr {[$box yMin] / double($dbu)}]] \
        [format %.3f [expr {[$box xMax] / double($dbu)}]] [format %.3f [expr {[$box yMax] / double($dbu)}]] \
        [majority $unit_shares] $unit_rule [format_shares $unit_shares] \
        [majority $domain_shares] $domain_rule [format_shares $domain_shares]] \t]
}
close $channel

dict for {rule count} $rules { puts [format "UNIT MAP: %7d %s" $count $rule] }
puts "UNIT MAP: wrote $map_file, [dict size $insts] instances"
if {$unattributed} { flow_fail "$unattributed units or domains could not be attributed" }
