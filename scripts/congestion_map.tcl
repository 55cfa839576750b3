# ----------------------------------------------------------------------------
# congestion_map.tcl : routing usage per gcell after global routing
# ----------------------------------------------------------------------------

source flow/common.tcl

set odb_file [expr {[info exists ::env(CONGESTION_ODB)] ? $::env(CONGESTION_ODB) : "$build/global_route.odb"}]
set map_file [expr {[info exists ::env(CONGESTION_MAP)] ? $::env(CONGESTION_MAP) : "$build/reports/congestion_map.tsv"}]
if {![file readable $odb_file]} { flow_fail "no file $odb_file" }
file mkdir [file dirname $map_file]

read_db $odb_file
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# The global router leaves its capacity and usage of each gcell and layer in
# the database
set grid [$block getGCellGrid]
if {$grid eq "NULL"} { flow_fail "$odb_file holds no gcell grid" }
set grid_x [$grid getGridX]
set grid_y [$grid getGridY]
if {[llength $grid_x] < 2 || [llength $grid_y] < 2} { flow_fail "$odb_file has an empty gcell grid" }

set layers {}
foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getType] ne "ROUTING"} continue
    lappend layers $layer [expr {[$layer getDirection] eq "HORIZONTAL" ? "h" : "v"}]
}

# Each gcell reaches to the next grid line, the last one to the die edge
set die [$block getDieArea]
lappend grid_x [$die xMax]
lappend grid_y [$die yMax]

set channel [open $map_file w]
puts $channel [join {x0 y0 x1 y1 h_usage h_capacity v_usage v_capacity} \t]
set total_usage 0.0
for {set i 0} {$i < [llength $grid_x] - 1} {incr i} {
    for {set j 0} {$j < [llength $grid_y] - 1} {incr j} {
        set sums {h_usage 0.0 h_capacity 0.0 v_usage 0.0 v_capacity 0.0}
        foreach {layer direction} $layers {
            dict set sums ${direction}_usage [expr {[dict get $sums ${direction}_usage] + [$grid getUsage $layer $i $j]}]
            dict set sums ${direction}_capacity [expr {[dict get $sums ${direction}_capacity] + [$grid getCapacity $layer $i $j]}]
        }
        set total_usage [expr {$total_usage + [dict get $sums h_usage] + [dict get $sums v_usage]}]
        puts $channel [join [list \
            [format %.3f [expr {[lindex $grid_x $i] / double($dbu)}]] \
            [format %.3f [expr {[lindex $grid_y $j] / double($dbu)}]] \
            [format %.3f [expr {[lindex $grid_x $i+1] / double($dbu)}]] \
            [format %.3f [expr {[lindex $grid_y $j+1] / double($dbu)}]] \
            {*}[lmap key {h_usage h_capacity v_usage v_capacity} { format %g [dict get $sums $key] }]] \t]
    }
}
close $channel

# A database written before global routing holds no usage
if {$total_usage == 0} { flow_fail "$odb_file holds no routing usage" }
puts "CONGESTION MAP: wrote $map_file, [expr {[llength $grid_x] - 1}] x [expr {[llength $grid_y] - 1}] gcells"
