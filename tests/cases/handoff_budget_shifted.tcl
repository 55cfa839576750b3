# ----------------------------------------------------------------------------
# handoff_budget_shifted.tcl : hand-off SDC with a later din setup budget
# ----------------------------------------------------------------------------

# Usage: tclsh handoff_budget_shifted.tcl SOURCE_SDC TARGET_SDC
# Copies the func hand-off SDC with the din and sync_in max input delay
# 20 ps later than written. check_handoff_sdc must fail on the copy.

lassign $argv source_sdc target_sdc
set source [open $source_sdc]
set text [read $source]
close $source

set pattern {(-max )(-?[0-9]+(?:\.[0-9]+)?)( \[get_ports \{din\[\*\] sync_in\}\])}
if {[regexp -all $pattern $text] != 1 || ![regexp -indices $pattern $text -> - value]} {
    puts "no single din max input delay in $source_sdc"
    exit 1
}
set old [string range $text {*}$value]
set new [format %.2f [expr {$old + 20.0}]]
set text [string replace $text {*}$value $new]

file mkdir [file dirname $target_sdc]
set target [open $target_sdc w]
puts -nonewline $target $text
close $target
puts "wrote $target_sdc with the din max input delay at $new ps instead of $old"
