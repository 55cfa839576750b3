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
# Constraints
# ============================================================================

# The functional SDC without set_driving_cell. The timing model would count
# each port's driver into every arc, and the top adds its own drivers.
set views_sdc $views_dir/work/views_$corner.sdc
set source    [open $func_sdc]
set sink      [open $views_sdc w]
set command   ""
set dropped   0
foreach line [split [string trimright [read $source] \n] \n] {
    if {$command eq "" && [regexp {^\s*(#|$)} $line]} {
        puts $sink $line
        continue
    }
    append command $line \n
    if {![info complete $command]} continue
    if {[regexp {^\s*set_driving_cell\s} $command]} {
        incr dropped
    } else {
        puts -nonewline $sink $command
    }
    set command ""
}
close $source
close $sink
if {$command ne ""} { flow_fail "$func_sdc ends inside a command" }
puts "FLOW: wrote $views_sdc without $dropped set_driving_cell commands"

# The SDC is read after the SPEF, because its port budgets pick their
# reference register by the routed clock arrival. Clocks are propagated.
set ::clock_tree_built 1
read_constraints $views_sdc

# ============================================================================
# Timing model
# ============================================================================

write_timing_model -scene $corner -library_name dpd_$corner -cell_name dpd $views_dir/dpd_$corner.lib
puts "FLOW: wrote $views_dir/dpd_$corner.lib and $views_dir/dpd_$corner.spef"
