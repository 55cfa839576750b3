# ----------------------------------------------------------------------------
# pin_map.tcl : signal pins of the final database by edge
# ----------------------------------------------------------------------------

# Usage: PIN_ODB=build/flow/final.odb PIN_MAP=runs/pin_map.txt openroad -exit scripts/pin_map.tcl

set odb_file [expr {[info exists ::env(PIN_ODB)] ? $::env(PIN_ODB) : ""}]
set map_file [expr {[info exists ::env(PIN_MAP)] ? $::env(PIN_MAP) : ""}]
if {$odb_file eq "" || ![file exists $odb_file]} {
    puts "PIN MAP FAIL: no database '$odb_file'"
    exit 1
}
if {$map_file eq ""} {
    puts "PIN MAP FAIL: no output file given (PIN_MAP)"
    exit 1
}
read_db $odb_file
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]

proc microns {value} {
    return [expr {double($value) / $::dbu}]
}

# ============================================================================
# Pins by edge and bus
# ============================================================================

set groups {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set name [$bterm getName]
    set bus  [regsub {\[\d+\]$} $name {}]
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set layer [[$box getTechLayer] getName]
            set x [expr {([$box xMin] + [$box xMax]) / 2}]
            set y [expr {([$box yMin] + [$box yMax]) / 2}]
            if {[$box xMin] == [$die xMin]} {
                set edge west
                set along $y
            } elseif {[$box xMax] == [$die xMax]} {
                set edge east
                set along $y
            } elseif {[$box yMax] == [$die yMax]} {
                set edge north
                set along $x
            } elseif {[$box yMin] == [$die yMin]} {
                set edge south
                set along $x
            } else {
                puts "PIN MAP FAIL: pin $name lies on no edge of the die"
                exit 1
            }
            dict lappend groups [list $edge $bus $layer] $along
        }
    }
}

set out [open $map_file w]
puts $out "Signal pins of $odb_file by edge, written by scripts/pin_map.tcl"
puts $out [format "Die %.2f x %.2f um; positions along the edge in um, from the south-west corner" \
    [microns [$die dx]] [microns [$die dy]]]
puts $out ""
puts $out [format "%-6s %-16s %-5s %5s %10s %10s" Edge Pins Layer Count From To]
set order {west 0 north 1 east 2 south 3}
foreach key [lsort -command {apply {{a b} {
        set order {west 0 north 1 east 2 south 3}
        set edge [expr {[dict get $order [lindex $a 0]] - [dict get $order [lindex $b 0]]}]
        if {$edge} { return $edge }
        return [string compare [lindex $a 1] [lindex $b 1]]
    }}} [dict keys $groups]] {
    lassign $key edge bus layer
    set places [dict get $groups $key]
    puts $out [format "%-6s %-16s %-5s %5d %10.3f %10.3f" $edge $bus $layer [llength $places] \
        [microns [tcl::mathfunc::min {*}$places]] [microns [tcl::mathfunc::max {*}$places]]]
}
close $out
puts "PIN MAP written to $map_file ([dict size $groups] groups)"
