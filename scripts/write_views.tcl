# ----------------------------------------------------------------------------
# write_views.tcl : abstract, parasitics and timing model of dpd
# ----------------------------------------------------------------------------

source flow/common.tcl

set corner    [expr {[info exists ::env(VIEWS_CORNER)] ? $::env(VIEWS_CORNER) : ""}]
set views_dir [expr {[info exists ::env(VIEWS_DIR)] ? $::env(VIEWS_DIR) : "$build/views"}]
set odb_file  $build/final.odb
if {$corner ni {slow fast}} { flow_fail "VIEWS_CORNER must be slow or fast, not '$corner'" }
if {![file exists $odb_file]} { flow_fail "no database $odb_file" }
file mkdir $views_dir/work

# ============================================================================
# Libraries and database
# ============================================================================

# One corner a session. With both loaded, the fast model takes the slow
# corner's clock-to-output, which would hide hold misses at the top.
define_corners $corner
source $platform_dir/liberty_suppressions.tcl
set kit_corner [dict get {slow SS fast FF} $corner]
foreach lib [corner_libraries $kit_corner] { read_liberty -corner $corner $lib }
foreach macro $macro_names { read_liberty -corner $corner $lib_dir/$macro.lib }
read_db $odb_file

# ============================================================================
# Abstract
# ============================================================================

# The abstract is the same at both corners, so only the slow session writes
# it, ahead of extraction.
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $views_dir/dpd.lef
    puts "FLOW: wrote $views_dir/dpd.lef"
}

# ============================================================================
# Parasitics
# ============================================================================

# The kit has one RC rule set, so the slow and fast SPEF are the same
# extraction and only the Liberty differs between the corners. Extracted
# values reach the timer only when read back from the SPEF.
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $views_dir/dpd_$corner.spef
read_spef -corner $corner $views_dir/dpd_$corner.spef

# ============================================================================
# Derate scaling
# ============================================================================

# One derate of the SDC as {kind side factor cells}: kind cell or net, side
# early or late, and the library cell names it is limited to, if any
proc derate_of {command} {
    set pattern {^\s*set_timing_derate\s+-(early|late)\s+([0-9.]+)\s+-(cell|net)_delay(\s+\[get_lib_cells\s+\{([^\}]*)\}\])?\s*$}
    if {![regexp $pattern $command -> side factor kind - cells]} {
        flow_fail "the derate form of '[string trim $command]' is not handled"
    }
    return [list $kind $side $factor [lmap cell $cells { lindex [split $cell /] end }]]
}

# Early and late factors of a cell type, or of nets
proc derate_factors {derates kind cell_type} {
    set factors {early 1.0 late 1.0}
    foreach limited {0 1} {
        foreach derate $derates {
            lassign $derate derate_kind side factor cells
            if {$derate_kind ne $kind || [llength $cells] != $limited} continue
            set matched [expr {!$limited}]
            foreach cell $cells {
                if {[string match $cell $cell_type]} { set matched 1 }
            }
            if {$matched} { dict set factors $side $factor }
        }
    }
    return [list [dict get $factors early] [dict get $factors late]]
}

# Scales every (min::max) delay of the IOPATH and INTERCONNECT entries,
# one CELL entry at a time
proc scale_sdf {source_file target_file derates} {
    set source [open $source_file]
    set target [open $target_file w]
    set ::scaled_delays 0
    set lines {}
    while {[gets $source line] >= 0} {
        if {$line eq " (CELL"} {
            puts $target [join [scale_cell $lines $derates] \n]
            set lines {}
        }
        lappend lines $line
    }
    puts $target [join [scale_cell $lines $derates] \n]
    close $source
    close $target
    if {!$::scaled_delays} { flow_fail "no delay found in $source_file" }
    puts "FLOW: scaled $::scaled_delays delays of $source_file by the SDC's derates"
}

# OpenSTA's SDF reader matches the COND of only some conditional arcs, and
# the others keep the value of the plain IOPATH of the same pins. That
# IOPATH is written with the least minimum and the largest maximum over all
# conditions, so that no such arc is faster or slower than in flat timing.
# Hold through them comes out up to 1.5 ps pessimistic, setup unchanged.
proc scale_cell {lines derates} {
    set triple {\(([-0-9.eE+]+)::([-0-9.eE+]+)\)}
    set net_factors  [derate_factors $derates net ""]
    set cell_factors [derate_factors $derates cell ""]
    foreach line $lines {
        if {[regexp {\(CELLTYPE "([^"]+)"\)} $line -> cell_type]} {
            set cell_factors [derate_factors $derates cell $cell_type]
        }
    }

    # Least minimum and largest maximum of each pin pair, by output edge
    set bounds {}
    foreach line $lines {
        if {![regexp {\(IOPATH (.*?) \(} $line -> pins]} continue
        set position 0
        foreach {- min max} [regexp -all -inline $triple $line] {
            if {[dict exists $bounds $pins $position]} {
                lassign [dict get $bounds $pins $position] least largest
                set min [expr {min($min, $least)}]
                set max [expr {max($max, $largest)}]
            }
            dict set bounds $pins $position [list $min $max]
            incr position
        }
    }

    set result {}
    set conditional 0
    foreach line $lines {
        if {[regexp {\(IOPATH (.*?) \(} $line -> pins]} {
            lassign $cell_factors early late
            set plain [expr {!$conditional}]
        } elseif {[string first (INTERCONNECT $line] >= 0} {
            lassign $net_factors early late
            set plain 0
        } else {
            set conditional [string match "(COND *" [string trim $line]]
            lappend result $line
            continue
        }
        set conditional 0
        set scaled ""
        set start 0
        set position 0
        foreach {whole min max} [regexp -all -inline -indices $triple $line] {
            set min [string range $line {*}$min]
            set max [string range $line {*}$max]
            if {$plain} { lassign [dict get $bounds $pins $position] min max }
            append scaled [string range $line $start [expr {[lindex $whole 0] - 1}]]
            append scaled [format "(%.6f::%.6f)" [expr {$min * $early}] [expr {$max * $late}]]
            set start [expr {[lindex $whole 1] + 1}]
            incr position
            incr ::scaled_delays
        }
        lappend result [append scaled [string range $line $start end]]
    }
    return $result
}

# ============================================================================
# Constraints
# ============================================================================

# The functional SDC without set_driving_cell and set_load. The timing model
# would count each port's driver into every arc, and the top adds its own
# drivers. write_timing_model sets the loads aside itself, but a load that
# the helper's arrival query has seen stays in the reduced parasitics of its
# port net and was counted twice in the output tables.
set views_sdc $views_dir/work/views_$corner.sdc
set source    [open $func_sdc]
set sink      [open $views_sdc w]
set command   ""
set dropped   {}
set derates   {}
foreach line [split [string trimright [read $source] \n] \n] {
    if {$command eq "" && [regexp {^\s*(#|$)} $line]} {
        puts $sink $line
        continue
    }
    append command $line \n
    if {![info complete $command]} continue
    if {[regexp {^\s*(set_driving_cell|set_load)\s} $command -> name]} {
        dict incr dropped $name
    } else {
        if {[regexp {^\s*set_timing_derate\s} $command]} { lappend derates [derate_of $command] }
        puts -nonewline $sink $command
    }
    set command ""
}
close $source
close $sink
if {$command ne ""} { flow_fail "$func_sdc ends inside a command" }
puts "FLOW: wrote $views_sdc without [join [lmap {name count} $dropped {list $count $name}] { and }] commands"

# The SDC is read after the SPEF, because its port budgets pick their
# reference register by the routed clock arrival. Clocks are propagated.
set ::clock_tree_built 1
read_constraints $views_sdc

# ============================================================================
# Derates
# ============================================================================

# write_timing_model sets the SDC's derates aside, so its arcs would hold
# nominal delays. The session writes its delays as SDF instead, scales the
# early (min) and late (max) values by the derates and reads them back in
# place of the derates, so that every arc of the model carries them. Timing
# checks keep their values, as -cell_delay derates leave them.
set nominal_sdf $views_dir/work/nominal_$corner.sdf
set derated_sdf $views_dir/work/derated_$corner.sdf
write_sdf -no_timestamp -digits 6 $nominal_sdf
scale_sdf $nominal_sdf $derated_sdf $derates
unset_timing_derate

# COND entries that the reader cannot match are expected, see scale_cell
suppress_message STA 191
read_sdf $derated_sdf
report_annotated_delay
file delete $nominal_sdf $derated_sdf

# ============================================================================
# Timing model
# ============================================================================

write_timing_model -scene $corner -library_name dpd_$corner -cell_name dpd $views_dir/dpd_$corner.lib
puts "FLOW: wrote $views_dir/dpd_$corner.lib and $views_dir/dpd_$corner.spef"
