# ----------------------------------------------------------------------------
# open_icg_libraries.tcl : kit libraries with an unconditional ICG clock arc
# ----------------------------------------------------------------------------

# Sourced after flow/common.tcl. The kit's ICG clock arc carries the condition
# "(ENA) + (!ENA * SE)", and OpenSTA passes no edge through it while SE is
# held at 1. Shift mode holds scan_mode, and with it SE of the root ICGs, at
# 1, so every clk_h and clk_q register would go untimed and the mean arrival
# of scan_clk would move. Sign-off reads the SEQ libraries without that
# condition, and so do the hand-off sessions, from copies in a work folder.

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
    set count [regsub -all -line {^\s*when : "\(ENA\) \+ \(!ENA \* SE\)";\s*$} $text {} text]
    if {!$count} { error "no conditional ICG clock arc found in $lib" }

    set sink [open $copy.[pid] w]
    puts -nonewline $sink $text
    close $sink
    file rename -force $copy.[pid] $copy
    return $copy
}
