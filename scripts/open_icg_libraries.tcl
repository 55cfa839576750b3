# ----------------------------------------------------------------------------
# open_icg_libraries.tcl : kit libraries with an unconditional ICG clock arc
# ----------------------------------------------------------------------------

# Needs corner_libraries of flow/common.tcl
proc open_icg_libraries {kit_corner work_dir} {
    file mkdir $work_dir
    set libs {}
    foreach lib [corner_libraries $kit_corner] {
        if {[string match *_SEQ_* [file tail $lib]]} {
            set lib [open_icg_copy $lib $work_dir]
        }
        lappend libs $lib
    }
    return $libs
}

proc open_icg_copy {lib work_dir} {
    set copy $work_dir/[file tail $lib]
    if {[file exists $copy] && [file mtime $copy] >= [file mtime $lib]} { return $copy }

    set source [open $lib]
    set text [read $source]
    close $source
    # OpenSTA passes no edge through the kit's ICG clock arc while SE is held
    # at 1, as shift mode holds it at the root ICGs, and every clk_h and clk_q
    # register would go untimed. The copy drops the arc's condition, as
    # sign-off does.
    set count [regsub -all -line {^\s*when : "\(ENA\) \+ \(!ENA \* SE\)";\s*$} $text {} text]
    if {!$count} { error "no conditional ICG clock arc found in $lib" }

    set sink [open $copy.[pid] w]
    puts -nonewline $sink $text
    close $sink
    file rename -force $copy.[pid] $copy
    return $copy
}
