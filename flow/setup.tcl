# ----------------------------------------------------------------
# setup.tcl: synthesized area for the floorplan check
# ----------------------------------------------------------------

# ABC buffers
# The area is counted from the logic alone, so the buffers that ABC
# leaves on long nets go first.
remove_buffers

# Synthesized area
set block      [ord::get_db_block]
set dbu        [$block getDbUnitsPerMicron]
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

# The area stays with the database for the floorplan check, which holds
# it against the outline fixed at RTL freeze (DIE_AREA, CORE_AREA).
odb::dbDoubleProperty_create $block synthesized_cell_area  $cell_area
odb::dbDoubleProperty_create $block synthesized_macro_area $macro_area

lassign $::env(CORE_AREA) core_x0 core_y0 core_x1 core_y1
set core_area [expr {($core_x1 - $core_x0) * ($core_y1 - $core_y0)}]
puts [format "outline: cells %.0f um2, macros %.0f um2, core %.2f x %.2f um (%.1f%%)" \
    $cell_area $macro_area [expr {$core_x1 - $core_x0}] [expr {$core_y1 - $core_y0}] \
    [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]
