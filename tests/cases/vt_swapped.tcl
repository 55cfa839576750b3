# ----------------------------------------------------------------------------
# vt_swapped.tcl : final database with LVT cells swapped to SLVT
# ----------------------------------------------------------------------------

# Writes CASE_DIR/final.odb from CHECK_ODB. check_vt must fail on it.

set source_odb $::env(CHECK_ODB)
set case_dir   $::env(CASE_DIR)
file mkdir $case_dir

read_db $source_odb
set db    [ord::get_db]
set block [ord::get_db_block]

# Counted cells and their LVT candidates
set cells 0
set slvt  0
set lvt   {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isCore] || [$master getType] in {CORE_SPACER CORE_WELLTAP}} continue
    incr cells
    set name [$master getName]
    if {[string match *_ASAP7_75t_SL $name]} {
        incr slvt
    } elseif {[string match *_ASAP7_75t_L $name]} {
        lappend lvt $inst
    }
}

# Swap to 35 %, well clear of the 28 % limit, so that the case does not
# hang on how the check rounds
set target [expr {int(ceil(0.35 * $cells))}]
set swapped 0
foreach inst $lvt {
    if {$slvt >= $target} break
    regsub {_L$} [[$inst getMaster] getName] _SL twin_name
    set twin [$db findMaster $twin_name]
    if {$twin eq "NULL" || ![$inst swapMaster $twin]} continue
    incr slvt
    incr swapped
}
puts [format "CASE: swapped %d cells, SLVT %d of %d (%.1f %%)" $swapped $slvt $cells [expr {100.0 * $slvt / $cells}]]
if {$slvt < $target} {
    puts "CASE ERROR: only $slvt SLVT cells, $target wanted"
    exit 1
}

write_db $case_dir/final.odb
puts "CASE: wrote $case_dir/final.odb"
