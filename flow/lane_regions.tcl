# ----------------------------------------------------------------
# lane_regions.tcl: one placement region per lane receiver
# ----------------------------------------------------------------

# Each lane's receiver is held to its quarter of the lane band, under
# its own pins, during global placement. Left free, the placer drew the
# four receivers towards the link's read side and let them mix, and in
# run 29 it put 155 cells of lane 1 among lane 0's in the northwest
# corner, where global routing then overflowed on 79 edges. The netlist
# is flat, so a lane's logic is found as its registers and the
# combinational cones that feed them. A cell in the cones of two lanes
# stays outside every region. post_gpl.tcl removes the regions again,
# so that the tree and the repairs place their buffers freely.
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]

proc lane_stop {inst} {
    set master [$inst getMaster]
    return [expr {[$master isBlock] || [$master isSequential]}]
}

# Registers and cones
array unset lane_of
foreach inst [$block getInsts] {
    if {[regexp {^lane_rx([0-3])\.} [$inst getName] -> lane]} {
        set lane_of([$inst getName]) $lane
    }
}
foreach lane {0 1 2 3} {
    set front {}
    foreach inst [$block getInsts] {
        if {[info exists lane_of([$inst getName])] && $lane_of([$inst getName]) == $lane} { lappend front $inst }
    }
    while {[llength $front]} {
        set next {}
        foreach inst $front {
            foreach iterm [$inst getITerms] {
                if {![$iterm isInputSignal]} continue
                set net [$iterm getNet]
                if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
                foreach term [$net getITerms] {
                    if {![$term isOutputSignal]} continue
                    set driver [$term getInst]
                    set name [$driver getName]
                    if {[lane_stop $driver]} continue
                    if {[info exists lane_of($name)]} {
                        if {$lane_of($name) != $lane} { set lane_of($name) shared }
                        continue
                    }
                    set lane_of($name) $lane
                    lappend next $driver
                }
            }
        }
        set front $next
    }
}

# Regions
# Each lane gets a quarter of the core's width under the core's north
# edge, as tall as the largest lane needs at the density that global
# placement sets for the rest of the design (0.78 in run 30), and no
# lower than the halo of the highest macro under the band. A band held
# at the lanes' own 0.65 left the rest 1.2 points denser, and global
# routing overflowed in the channel above ref_bins (run 30). A tenth is
# added for the lanes' gate copies and buffers.
set halo         40.0
set lane_density 0.78
set band_top [$core yMax]
set band_floor [$core yMin]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set band_floor [expr {max($band_floor, [[$inst getBBox] yMax] + round($halo * $dbu))}]
    }
}
set quarter [expr {([$core xMax] - [$core xMin]) / 4}]
foreach lane {0 1 2 3} { set lane_area($lane) 0.0 }
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![info exists lane_of($name)] || $lane_of($name) eq "shared"} continue
    set master [$inst getMaster]
    set lane_area($lane_of($name)) [expr {$lane_area($lane_of($name)) + double([$master getWidth]) * [$master getHeight]}]
}
set largest [tcl::mathfunc::max $lane_area(0) $lane_area(1) $lane_area(2) $lane_area(3)]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set rows [expr {int(ceil(1.1 * $largest / $lane_density / $quarter / $row_height))}]
set band_bottom [expr {max($band_floor, $band_top - $rows * $row_height)}]
set band_bottom [expr {$band_top - int(floor(double($band_top - $band_bottom) / $row_height)) * $row_height}]

foreach lane {0 1 2 3} {
    set region [odb::dbRegion_create $block lane$lane]
    set x0 [expr {[$core xMin] + $lane * $quarter}]
    set x1 [expr {$lane == 3 ? [$core xMax] : $x0 + $quarter}]
    odb::dbBox_create $region $x0 $band_bottom $x1 $band_top
    set lane_group($lane) [odb::dbGroup_create $region lane$lane]
    set lane_members($lane) 0
}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![info exists lane_of($name)] || $lane_of($name) eq "shared"} continue
    $lane_group($lane_of($name)) addInst $inst
    incr lane_members($lane_of($name))
}
utl::info FLW 945 [format "lane regions %.2f to %.2f um high: %d, %d, %d and %d cells" \
    [expr {double($band_bottom) / $dbu}] [expr {double($band_top) / $dbu}] \
    $lane_members(0) $lane_members(1) $lane_members(2) $lane_members(3)]
