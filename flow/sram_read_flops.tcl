# ----------------------------------------------------------------
# sram_read_flops.tcl: read-data registers next to SRAM pins
# ----------------------------------------------------------------

# A macro output may drive at most 64 fF, and the global placer pulls the
# read-data register towards the logic that uses it, up to 2 mm away. Each
# register that an SRAM output drives is moved to just outside the halo,
# facing its pin, and detailed placement legalizes it there.
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
# The halo is floorplan.tcl's; the placement stage does not see the
# floorplan's settings.
set halo  40.0
set gap   [expr {round(($halo + 2.0) * $dbu)}]
set moved 0
if {![info exists read_flop_status]} { set read_flop_status PLACED }

foreach macro [$block getInsts] {
    if {![[$macro getMaster] isBlock]} continue
    set box [$macro getBBox]
    foreach iterm [$macro getITerms] {
        if {![$iterm isOutputSignal]} continue
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        set pin_box [$iterm getBBox]
        set pin_x   [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]

        # Pins on the lower edge face down (R0), on the upper edge up (MX, R180)
        set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
        if {$pin_y - [$box yMin] < [$box yMax] - $pin_y} {
            set target_y [expr {[$box yMin] - $gap}]
        } else {
            set target_y [expr {[$box yMax] + $gap}]
        }

        foreach load [$net getITerms] {
            if {![$load isInputSignal]} continue
            set flop [$load getInst]
            if {![[$flop getMaster] isSequential]} continue
            set width [[$flop getMaster] getWidth]
            $flop setPlacementStatus PLACED
            $flop setLocation [expr {$pin_x - $width / 2}] $target_y
            $flop setPlacementStatus $read_flop_status
            incr moved
        }
    }
}
utl::info FLW 941 "moved $moved SRAM read-data registers next to their macro pins"
