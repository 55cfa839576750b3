# ----------------------------------------------------------------------------
# liberty_arc_shifted.tcl : timing model with a larger din[0] setup arc
# ----------------------------------------------------------------------------

# Usage: tclsh liberty_arc_shifted.tcl SOURCE_LIB TARGET_LIB
# Copies a timing model with the rise and fall setup constraints of din[0]
# 30 ps larger. check_liberty_model must fail on the copy.

lassign $argv source_lib target_lib
set source [open $source_lib]
set text [read $source]
close $source

# The setup group of din[0] and the constraint values inside it
set pin_start [string first {pin("din[0]")} $text]
if {$pin_start < 0} {
    puts "no pin din\[0\] in $source_lib"
    exit 1
}
set setup_start [string first {timing_type : setup_rising;} $text $pin_start]
set next_pin [string first {pin(} $text [expr {$pin_start + 1}]]
if {$setup_start < 0 || ($next_pin >= 0 && $setup_start > $next_pin)} {
    puts "din\[0\] has no setup_rising arc in $source_lib"
    exit 1
}
set group_end [string first "\n      \}\n" $text $setup_start]
set group [string range $text $setup_start $group_end]

set shifted ""
set start 0
set count 0
foreach {whole value} [regexp -all -inline -indices {values\("([-0-9.]+)"\)} $group] {
    append shifted [string range $group $start [expr {[lindex $value 0] - 1}]]
    append shifted [format %.5f [expr {[string range $group {*}$value] + 30.0}]]
    set start [expr {[lindex $value 1] + 1}]
    incr count
}
append shifted [string range $group $start end]
if {$count != 2} {
    puts "expected a rise and a fall setup constraint for din\[0\], found $count"
    exit 1
}
set text [string replace $text $setup_start $group_end $shifted]

file mkdir [file dirname $target_lib]
set target [open $target_lib w]
puts -nonewline $target $text
close $target
puts "wrote $target_lib with the din\[0\] setup constraints 30 ps larger"
