# ----------------------------------------------------------------
# port_buffers.tcl: one buffer beside every signal port
# ----------------------------------------------------------------

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]
set reach [expr {round(25.0 * $dbu)}]
set limit [expr {2 * $reach}]

# ================================================================
# Free sites near a pin
# ================================================================

# Sites taken by fixed standard cells and hard placement blockages, as
# x spans by row
set ::port_rows  {}
set ::port_taken [dict create]
foreach row [$block getRows] {
    set box [$row getBBox]
    lappend ::port_rows [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [[$row getSite] getWidth] [$row getOrient]]
}

proc take_site {inst} {
    set box [$inst getBBox]
    dict lappend ::port_taken [$box yMin] [list [$box xMin] [$box xMax]]
}

foreach inst [$block getInsts] {
    if {[$inst isFixed] && ![[$inst getMaster] isBlock]} { take_site $inst }
}
foreach blockage [$block getBlockages] {
    if {[$blockage isSoft]} continue
    set box [$blockage getBBox]
    foreach row $::port_rows {
        lassign $row x_min y_min x_max y_max
        if {$y_min < [$box yMax] && $y_max > [$box yMin]} {
            dict lappend ::port_taken $y_min [list [$box xMin] [$box xMax]]
        }
    }
}

proc box_centre {box} {
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Manhattan distance from the pin's centre to the cell's centre, in dbu
proc pin_distance {bterm inst} {
    lassign [box_centre [$bterm getBBox]] pin_x pin_y
    lassign [box_centre [$inst getBBox]] x y
    return [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
}

# Nearest free site for a cell of the given size within a distance of
# the pin: {x y orient distance}, or an empty list
proc free_site {bterm width height limit} {
    lassign [box_centre [$bterm getBBox]] pin_x pin_y
    set best {}
    foreach row $::port_rows {
        lassign $row x_min y_min x_max y_max site orient
        if {$y_max - $y_min != $height || $x_max - $x_min < $width} continue
        set dy [expr {abs($y_min + $height / 2 - $pin_y)}]
        if {$dy > $limit} continue

        # The nearest place in a row is at the pin or against a taken span.
        set taken {}
        if {[dict exists $::port_taken $y_min]} { set taken [dict get $::port_taken $y_min] }
        set wanted [list [expr {$pin_x - $width / 2}] round]
        foreach span $taken {
            lappend wanted [expr {[lindex $span 0] - $width}] floor [lindex $span 1] ceil
        }
        foreach {x snap} $wanted {
            set x [expr {$x_min + int([tcl::mathfunc::$snap [expr {double($x - $x_min) / $site}]]) * $site}]
            set x [expr {min(max($x, $x_min), $x_min + ($x_max - $x_min - $width) / $site * $site)}]
            set free 1
            foreach span $taken {
                if {$x < [lindex $span 1] && $x + $width > [lindex $span 0]} { set free 0; break }
            }
            if {!$free} continue
            set distance [expr {abs($x + $width / 2 - $pin_x) + $dy}]
            if {$distance <= $limit && ($best eq "" || $distance < [lindex $best 3])} {
                set best [list $x $y_min $orient $distance]
            }
        }
    }
    return $best
}

# ================================================================
# Port classes
# ================================================================

# Cells that an input drives, or the driver of an output
proc port_cells {bterm} {
    set cells {}
    foreach iterm [[$bterm getNet] getITerms] {
        if {[$bterm getIoType] eq "INPUT" ? [$iterm isInputSignal] : [$iterm isOutputSignal]} {
            lappend cells [$iterm getInst]
        }
    }
    return $cells
}

# Port name as a name part without bus brackets (scan_in_12)
proc plain_name {port} {
    return [string trim [regsub -all {[^A-Za-z0-9_]+} $port _] _]
}

proc is_buffer {inst} {
    set cell [lindex [get_lib_cells -quiet [[$inst getMaster] getName]] 0]
    return [expr {$cell ne "" && [get_property $cell is_buffer]}]
}

# The core clock already drives the first buffer of its trunk, which
# cts.tcl places; the other clocks get a strong root buffer at the pin.
# Each item holds the port, its buffer cell, the buffer kept beside the
# pin, and the port's present buffer if that lies farther away.
set clock_ports {lane_clk0 lane_clk1 lane_clk2 lane_clk3 ring_clk}
set items       {}

foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND} || $name eq "core_clk"} continue
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        utl::error FLW 891 "port $name has no net"
    }
    if {[llength [$net getBTerms]] != 1} {
        utl::error FLW 892 "net [$net getName] joins [llength [$net getBTerms]] ports"
    }

    set cells [port_cells $bterm]
    switch [$bterm getIoType] {
        INPUT {
            if {[llength $cells] == 0} {
                utl::warn FLW 893 "input $name drives no cell and is left unbuffered"
                continue
            }
            set cell [expr {$name in $clock_ports ? "sg13g2_buf_16" : "sg13g2_buf_2"}]
        }
        OUTPUT {
            if {[llength $cells] != 1} {
                utl::error FLW 894 "output $name has [llength $cells] drivers"
            }
            set cell sg13g2_buf_4
        }
        default {
            utl::error FLW 895 "port $name is [$bterm getIoType], which is not buffered here"
        }
    }

    # A buffer that an earlier pass placed is kept wherever it lies.
    set first [lindex $cells 0]
    if {[llength $cells] == 1 && [is_buffer $first]} {
        if {[pin_distance $bterm $first] <= $reach || [$first getName] eq "port_buffer_[plain_name $name]"} {
            lappend items [list $bterm [[$first getMaster] getName] $first {}]
        } else {
            lappend items [list $bterm $cell {} $first]
        }
    } else {
        lappend items [list $bterm $cell {} {}]
    }
}

# ================================================================
# Buffers at the pins
# ================================================================

# Buffers that the placer left beside a pin are placed again with the
# new ones, because where they are they can block the only free sites
# of the ports beside them. Clock roots choose first, as they take the
# widest cells, then the ports farthest from a free site within reach,
# and then those that have none. A buffer of an earlier pass stays.
set kept_inputs  0
set kept_outputs 0
set order        {}
foreach item $items {
    lassign $item bterm cell kept
    if {$kept ne "" && [$kept getName] eq "port_buffer_[plain_name [$bterm getName]]"} {
        if {[$bterm getIoType] eq "INPUT"} { incr kept_inputs } else { incr kept_outputs }
        take_site $kept
        continue
    }
    set master [$db findMaster $cell]
    set site   [free_site $bterm [$master getWidth] [$master getHeight] $limit]
    if {$cell eq "sg13g2_buf_16"} {
        set rank [expr {2 * $limit}]
    } elseif {$site eq ""} {
        set rank [expr {-2 * $limit}]
    } elseif {[lindex $site 3] > $reach} {
        set rank [expr {$reach - [lindex $site 3]}]
    } else {
        set rank [lindex $site 3]
    }
    lappend order [list $rank $item]
}

set buffered_inputs  0
set buffered_outputs 0
set clock_roots      {}
set placed           {}

foreach entry [lsort -integer -decreasing -index 0 $order] {
    lassign [lindex $entry 1] bterm cell buffer present
    set port   [$bterm getName]
    set master [$db findMaster $cell]

    # Where more pins face a channel than its rows can serve, a buffer
    # goes up to twice the reach from its pin. The keep-out under the bin
    # memories leaves no free row near the south pins, so a present
    # buffer stays where the placer put it, and a port without one gets
    # the nearest free site.
    set site [free_site $bterm [$master getWidth] [$master getHeight] $reach]
    if {$site eq ""} {
        set site [free_site $bterm [$master getWidth] [$master getHeight] $limit]
    }
    if {$site eq "" && $present ne ""} {
        if {[$bterm getIoType] eq "INPUT"} { incr kept_inputs } else { incr kept_outputs }
        continue
    }
    if {$site eq ""} {
        set site [free_site $bterm [$master getWidth] [$master getHeight] [expr {1000 * $dbu}]]
    }
    if {$site eq ""} {
        utl::error FLW 897 "no free site within 1 mm of port $port for $cell"
    }
    lassign $site x y orient distance

    # Kept buffers take the names of new ones. insert_buffer appends a
    # number to the names that it is given, so new cells and nets are
    # renamed after it too.
    set legal [plain_name $port]
    if {[$block findInst port_buffer_$legal] ne "NULL" || [$block findNet port_net_$legal] ne "NULL"} {
        utl::error FLW 896 "port_buffer_$legal or port_net_$legal already exists, so $port cannot be buffered"
    }
    if {$buffer ne ""} {
        if {[$bterm getIoType] eq "INPUT"} {
            set new_net [[$buffer findITerm X] getNet]
            incr kept_inputs
        } else {
            set new_net [[$buffer findITerm A] getNet]
            incr kept_outputs
        }
        $buffer rename port_buffer_$legal
        if {[llength [$new_net getBTerms]] == 0} { $new_net rename port_net_$legal }
    } else {
        set location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
        if {[$bterm getIoType] eq "INPUT"} {
            set buffer [insert_buffer -net [get_nets [[$bterm getNet] getName]] -buffer_cell $cell \
                -location $location -buffer_name port_buffer_$legal -net_name port_net_$legal]
            set buffer  [sta::sta_to_db_inst $buffer]
            set new_net [[$buffer findITerm X] getNet]
        } else {
            set buffer [insert_buffer -load_pins [get_ports $port] -buffer_cell $cell \
                -location $location -buffer_name port_buffer_$legal -net_name port_net_$legal]
            set buffer  [sta::sta_to_db_inst $buffer]
            set new_net [[$buffer findITerm A] getNet]
        }
        $buffer rename port_buffer_$legal
        $new_net rename port_net_$legal

        if {$port in $clock_ports} {
            $new_net setSigType CLOCK
            lappend clock_roots $port
        } elseif {[$bterm getIoType] eq "INPUT"} {
            incr buffered_inputs
        } else {
            incr buffered_outputs
        }
    }

    # insert_buffer and buffer_ports mark their cells as repeaters
    # (source TIMING). The tree builder then skips a root net that such a
    # buffer drives (CTS-0105), and repair treats the cell as its own, so
    # every port buffer is marked as a netlist cell.
    $buffer setSourceType NETLIST
    $buffer setOrient $orient
    $buffer setLocation $x $y
    $buffer setPlacementStatus LOCKED
    take_site $buffer
    lappend placed $buffer
}

# ================================================================
# Legalization and summary
# ================================================================

# The port buffers stay fixed while the other cells are legalized
# round them, and are placed cells again afterwards, so that a later
# legalization can make room for a resized one. The clock roots stay
# fixed, because the tree builder moves the driver of a root net to the
# root of its tree, 470 to 880 um into the core in a trial.
global_connect
detailed_placement
foreach buffer $placed {
    if {[[[$buffer findITerm X] getNet] getSigType] ne "CLOCK"} {
        $buffer setPlacementStatus PLACED
    }
}

# The net between each port and its buffer is kept from repair, so
# that no cell is put between them and the buffer cannot be removed.
# The buffers themselves stay free: hold repair stops with RSZ-3009
# where every load of a net is a cell kept from repair.
foreach buffer $placed {
    foreach iterm [$buffer getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial] && [llength [$net getBTerms]]} { $net setDoNotTouch 1 }
    }
}

set far {}
foreach item $items {
    set bterm    [lindex $item 0]
    set distance [tcl::mathfunc::max {*}[lmap cell [port_cells $bterm] {pin_distance $bterm $cell}]]
    if {$distance > $reach} {
        lappend far [list [$bterm getName] [expr {double($distance) / $dbu}]]
    }
}

utl::info FLW 898 [format "port buffers: inputs kept       %3d" $kept_inputs]
utl::info FLW 898 [format "port buffers: inputs buffered   %3d  sg13g2_buf_2" $buffered_inputs]
utl::info FLW 898 [format "port buffers: clock roots       %3d  sg13g2_buf_16 %s" [llength $clock_roots] $clock_roots]
utl::info FLW 898 [format "port buffers: outputs buffered  %3d  sg13g2_buf_4, %d kept" $buffered_outputs $kept_outputs]
if {[llength $far]} {
    set worst [lmap pair [lrange [lsort -real -decreasing -index 1 $far] 0 9] {format "%s %.1f um" {*}$pair}]
    utl::warn FLW 890 [format "port buffers: %d ports have their buffer more than 25 um away, farthest %s" \
        [llength $far] [join $worst ", "]]
}
