# ----------------------------------------------------------------------------
# floorplan.tcl : outline, macro row, keep-outs and pins
# ----------------------------------------------------------------------------

source flow/common.tcl

read_libraries
read_verilog $build/synth.v
link_design dpd
read_constraints $func_sdc

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ============================================================================
# Outline
# ============================================================================

# Cell area from the synthesized netlist, macros apart
set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}

# Core twice as wide as tall at the starting utilization. The height is a
# multiple of 2.16 um, which holds whole rows (0.27 um) and keeps the north
# edge on the M4 track grid (0.048 um), so that the RAMs sit flush with it.
set utilization  0.53
set height_step  2.16
set core_area    [expr {($cell_area + $macro_area) / $utilization}]
set core_height  [expr {round(sqrt($core_area / 2.0) / $height_step) * $height_step}]

# The north row needs six RAMs, four pin channels and room for the AXI pins
set ram_master   [[ord::get_db] findMaster fakeram_256x64]
set ram_width    [expr {double([$ram_master getWidth]) / $dbu}]
set ram_height   [expr {double([$ram_master getHeight]) / $dbu}]
set channel      10.0
set axi_gap_min  20.0
set ram_count    0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "fakeram_256x64"} { incr ram_count }
}
set row_min_width [expr {$ram_count * $ram_width + 4 * $channel + $axi_gap_min}]
while {2.0 * $core_height < $row_min_width} {
    set core_height [expr {$core_height + $height_step}]
}
set core_width [expr {2.0 * $core_height}]

# The die is 2:1 as well, so its side margins are the sum of the north and
# south margins. The south margin of 2.16 um starts the rows and the M4
# tracks on one grid, which the flush RAMs need at both edges, and the north
# margin of two rows leaves the side margins at 2.70 um, on the M3 grid.
set south_margin 2.16
set north_margin 0.54
set side_margin  [expr {$south_margin + $north_margin}]

set core_llx $side_margin
set core_lly $south_margin
set core_urx [expr {$side_margin + $core_width}]
set core_ury [expr {$south_margin + $core_height}]
set die_urx  [expr {$core_urx + $side_margin}]
set die_ury  [expr {$core_ury + $north_margin}]
initialize_floorplan \
    -die_area  [list 0 0 $die_urx $die_ury] \
    -core_area [list $core_llx $core_lly $core_urx $core_ury] \
    -site asap7sc7p5t
source $platform_dir/openRoad/make_tracks.tcl

puts [format "FLOW: cells %.1f um2, macros %.1f um2, core %.2f x %.2f um, utilization %.1f%%" \
    $cell_area $macro_area $core_width $core_height \
    [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]
puts [format "FLOW: die %.2f x %.2f um, %.1f um2" $die_urx $die_ury [expr {$die_urx * $die_ury}]]

# ============================================================================
# Macro row
# ============================================================================

# RAMs found by their place in the data flow
set capture_in  {}
set capture_out {}
set delay_ram   {}
set banks       {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set name [$inst getName]
    if {[string match "u_capture.u_ram_in.*" $name]} {
        set capture_in $name
    } elseif {[string match "u_capture.u_ram_out.*" $name]} {
        set capture_out $name
    } elseif {[string match "u_delay_line.*" $name]} {
        set delay_ram $name
    } elseif {[regexp {g_engine\\?\[(\d+)\\?\]\.u_engine\.u_bank_(\d)\.} $name -> engine bank]} {
        dict set banks $engine $bank $name
    } else {
        flow_fail "macro $name has no place in the floorplan"
    }
}
set engines [lsort -integer [dict keys $banks]]
if {$capture_in eq "" || $capture_out eq "" || $delay_ram eq "" || ![llength $engines]} {
    flow_fail "RAMs missing: capture in '$capture_in', capture out '$capture_out', delay '$delay_ram', engines '$engines'"
}

# West to east: capture in, the first half of the engine pairs, the AXI gap,
# the other pairs, capture out. Each pair faces a shared channel, bank 0
# mirrored so that its pins (left edge in R0) turn east. Capture in faces
# east and capture out west, each into a channel of its own.
set west_engines [lrange $engines 0 [expr {(([llength $engines] + 1) / 2) - 1}]]
set east_engines [lrange $engines [llength $west_engines] end]
set pair_width   [expr {2 * $ram_width + $channel}]
set axi_gap      [expr {$core_width - $ram_count * $ram_width
                        - (2 + [llength $engines]) * $channel}]
set north_y      [expr {$core_ury - $ram_height}]

proc place_ram {name x y orientation} {
    place_macro -macro_name $name -location [list $x $y] -orientation $orientation
    set inst [[ord::get_db_block] findInst $name]
    $inst setPlacementStatus FIRM
}

set x $core_llx
place_ram $capture_in $x $north_y MY
set x [expr {$x + $ram_width + $channel}]
foreach engine $west_engines {
    place_ram [dict get $banks $engine 0] $x $north_y MY
    place_ram [dict get $banks $engine 1] [expr {$x + $ram_width + $channel}] $north_y R0
    set x [expr {$x + $pair_width}]
}
set x [expr {$x + $axi_gap}]
foreach engine $east_engines {
    place_ram [dict get $banks $engine 0] $x $north_y MY
    place_ram [dict get $banks $engine 1] [expr {$x + $ram_width + $channel}] $north_y R0
    set x [expr {$x + $pair_width}]
}
place_ram $capture_out [expr {$core_urx - $ram_width}] $north_y R0

# The delay RAM stands on the south edge just east of the centre, its pins
# facing west to the clock root and the south pins.
set delay_x [expr {$core_llx + $core_width / 2.0 + 6.0}]
place_ram $delay_ram $delay_x $core_lly R0

puts [format "FLOW: north row %d RAMs, AXI gap %.2f um" $ram_count $axi_gap]

# ============================================================================
# Keep-outs
# ============================================================================

# No rows within the halo of a macro
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

# Soft blockages over the pin channels keep the placer out of them, so that
# repair and hold buffers find room next to the macro pins later.
proc soft_blockage {x0 y0 x1 y1} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set blockage [odb::dbBlockage_create $block \
        [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
        [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]]
    $blockage setSoft
}

set north_boxes {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    if {[$box yMax] == round($core_ury * $dbu)} {
        lappend north_boxes [list [expr {double([$box xMin]) / $dbu}] [expr {double([$box xMax]) / $dbu}]]
    }
}
set north_boxes [lsort -real -index 0 $north_boxes]
for {set i 1} {$i < [llength $north_boxes]} {incr i} {
    set left  [lindex $north_boxes [expr {$i - 1}] 1]
    set right [lindex $north_boxes $i 0]
    if {$right - $left <= 1.5 * $channel} {
        soft_blockage [expr {$left + $macro_halo}] $north_y [expr {$right - $macro_halo}] $core_ury
    }
}

set delay_inst [$block findInst $delay_ram]
set delay_box  [$delay_inst getBBox]
soft_blockage [expr {$delay_x - $macro_halo - 5.0}] $core_lly \
    [expr {$delay_x - $macro_halo}] [expr {double([$delay_box yMax]) / $dbu}]

# ============================================================================
# Pins and routing layers
# ============================================================================

source flow/pins.tcl
place_pins -hor_layers M4 -ver_layers M5 -min_distance 2 -min_distance_in_tracks
set_routing_layers -signal M2-M7 -clock M4-M7

check_macros
check_timing_setup
save_stage floorplan
