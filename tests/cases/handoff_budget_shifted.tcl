# ----------------------------------------------------------------------------
# handoff_budget_shifted.tcl : hand-off SDC with a later din setup budget
# ----------------------------------------------------------------------------

# Usage: tclsh handoff_budget_shifted.tcl SOURCE_SDC TARGET_SDC
# Copies the func hand-off SDC with the din and sync_in max input delay at
# 340 ps instead of 320. check_handoff_sdc must fail on the copy.

lassign $argv source_sdc target_sdc
set source [open $source_sdc]
set text [read $source]
close $source

set count [regsub {(-max )320( \[get_ports \{din\[\*\] sync_in\}\])} $text {\1340\2} text]
if {$count != 1} {
    puts "no din max input delay of 320 ps in $source_sdc"
    exit 1
}

file mkdir [file dirname $target_sdc]
set target [open $target_sdc w]
puts -nonewline $target $text
close $target
puts "wrote $target_sdc with the din max input delay at 340 ps"
