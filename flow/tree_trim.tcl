# ----------------------------------------------------------------
# tree_trim.tcl: clock tree fanout limit and register tree delay
# ----------------------------------------------------------------

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ================================================================
# Fanout
# ================================================================

# Where a branch of the H-tree needs no repeater, the tree builder
# merges it into its parent net, so with buffers 400 um apart a root
# can drive 16 or 32 buffers. The cells' fanout limit of 8 holds on
# clock nets too: the loads of such a net are split by place into
# groups of at most 8, each behind a buffer of its own.
set limit  8
set buffer $::env(CLOCK_TRUNK_BUFFER)
set split  0
foreach net [$block getNets] {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![regexp {^(clkbuf|delaybuf)_} [[$driver getInst] getName]]} continue
    set loads {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        lassign [$iterm getAvgXY] found x y
        lappend loads [list $x $y $iterm]
    }
    if {[llength $loads] <= $limit} continue

    set xs [lmap load $loads {lindex $load 0}]
    set ys [lmap load $loads {lindex $load 1}]
    set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >=
                    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
    set loads  [lsort -integer -index $axis $loads]
    set groups [expr {int(ceil([llength $loads] / double($limit)))}]
    set size   [expr {int(ceil([llength $loads] / double($groups)))}]
    for {set group 0} {$group < $groups} {incr group} {
        set members [lrange $loads [expr {$group * $size}] [expr {($group + 1) * $size - 1}]]
        set pins {}
        set sum_x 0
        set sum_y 0
        foreach member $members {
            lassign $member x y iterm
            lappend pins [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
            incr sum_x $x
            incr sum_y $y
        }
        set name "clkfan_${split}_$group"
        insert_buffer -buffer_cell $buffer -load_pins $pins -buffer_name $name -net_name ${name}_net \
            -location [list [expr {double($sum_x) / [llength $members] / $dbu}] \
                            [expr {double($sum_y) / [llength $members] / $dbu}]]
    }
    incr split
}
utl::info FLW 984 "$split clock nets over a fanout of $limit split"

# ================================================================
# Far groups
# ================================================================

# Loads of one net are cut into groups along the net's longer side, at
# a gap between neighbours of more than max_gap or where a group would
# span more than max_span. Every group but the one nearest the driver
# gets a copy of the driver at its centre, fed from the driver's own
# input, so that its sinks keep their depth in the tree. A buffer in
# series there adds its delay to the far group, whose registers then
# become the latest sinks of the core tree. Where the input net already
# has the fanout limit, the group gets a buffer in series after all if
# series is 1, and stays on the driver otherwise.
proc split_far_groups {block net loads max_span max_gap limit series prefix} {
    set dbu    [$block getDbUnitsPerMicron]
    set buffer $::env(CLOCK_TRUNK_BUFFER)

    set xs [lmap load $loads {lindex $load 0}]
    set ys [lmap load $loads {lindex $load 1}]
    set width  [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set axis   [expr {$width >= $height ? 0 : 1}]
    set loads  [lsort -integer -index $axis $loads]
    set groups {}
    set group  {}
    foreach load $loads {
        if {[llength $group] && ([lindex $load $axis] - [lindex $group 0 $axis] > $max_span
                                 || [lindex $load $axis] - [lindex $group end $axis] > $max_gap)} {
            lappend groups $group
            set group {}
        }
        lappend group $load
    }
    lappend groups $group
    if {[llength $groups] < 2} { return {0 0} }

    set driver [$net getFirstOutput]
    lassign [$driver getAvgXY] found driver_x driver_y
    set nearest 0
    set best 1e18
    for {set index 0} {$index < [llength $groups]} {incr index} {
        foreach load [lindex $groups $index] {
            set distance [expr {abs([lindex $load 0] - $driver_x) + abs([lindex $load 1] - $driver_y)}]
            if {$distance < $best} {
                set best $distance
                set nearest $index
            }
        }
    }

    set copies 0
    for {set index 0} {$index < [llength $groups]} {incr index} {
        if {$index == $nearest} continue
        set members [lindex $groups $index]
        set pins {}
        set sum_x 0
        set sum_y 0
        foreach member $members {
            lassign $member x y iterm
            lappend pins [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
            incr sum_x $x
            incr sum_y $y
        }
        set name "${prefix}_$index"
        set x [expr {$sum_x / [llength $members]}]
        set y [expr {$sum_y / [llength $members]}]
        set driver_inst [$driver getInst]
        set input_net [[$driver_inst findITerm A] getNet]
        if {[llength [$input_net getITerms]] - 1 < $limit} {
            set copy [odb::dbInst_create $block [$driver_inst getMaster] $name]
            [$copy findITerm A] connect $input_net
            set copy_net [odb::dbNet_create $block ${name}_net]
            $copy_net setSigType CLOCK
            [$copy findITerm X] connect $copy_net
            foreach member $members {
                set iterm [lindex $member 2]
                $iterm disconnect
                $iterm connect $copy_net
            }
            $copy setLocation $x $y
            $copy setPlacementStatus PLACED
            incr copies
        } elseif {$series} {
            insert_buffer -buffer_cell $buffer -load_pins $pins -buffer_name $name -net_name ${name}_net \
                -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
        }
    }
    return [list 1 $copies]
}

# Loads of a net with their places; the tree builder's dummy loads stay
# where they are.
proc placed_loads {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal] || [string match clkload* [[$iterm getInst] getName]]} continue
        lassign [$iterm getAvgXY] found x y
        lappend loads [list $x $y $iterm]
    }
    return $loads
}

proc is_buffer {iterm} {
    return [string match sg13g2_buf_* [[[$iterm getInst] getMaster] getName]]
}

# Long leaves
# A leaf cluster can hold registers on both sides of a macro, and its
# wire then runs around the macro with slow edges. A net that reaches
# registers is cut into groups of at most CLOCK_LEAF_SPAN.
set span_limit [expr {$::env(CLOCK_LEAF_SPAN) * $dbu}]
set split  0
set copies 0
foreach net [$block getNets] {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![regexp {^(clkbuf|delaybuf|clkfan)_} [[$driver getInst] getName]]} continue
    set loads [placed_loads $net]
    set sinks 0
    foreach load $loads {
        if {![is_buffer [lindex $load 2]]} { incr sinks }
    }
    if {[llength $loads] < 2 || $sinks == 0} continue
    lassign [split_far_groups $block $net $loads $span_limit $span_limit $limit 1 "clkleaf_$split"] cut added
    incr split  $cut
    incr copies $added
}
global_connect
utl::info FLW 986 "$split clock nets spread over more than $::env(CLOCK_LEAF_SPAN) um split, $copies groups on driver copies"

# Branches into the leaves
# The H-tree's last level places its buffer at one side of its leaf
# drivers, and where a macro stands between them, the wire to the far
# leaves crosses it, Metal4 being blocked there, with 400 um or more of
# extra wire that the placement estimate does not show (run 37: two such
# branches in the engine held the 60 latest sinks, 0.2 ns behind the
# next). A net whose loads are all leaf drivers is cut where neighbours
# are more than CLOCK_BRANCH_GAP apart. A buffer in series would make
# the far leaves the latest, so a group whose driver's input net is
# full stays where it is.
set gap_limit [expr {$::env(CLOCK_BRANCH_GAP) * $dbu}]
set split  0
set copies 0
foreach net [$block getNets] {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![regexp {^(clkbuf|delaybuf|clkfan)_} [[$driver getInst] getName]]} continue
    set loads [placed_loads $net]
    set leaf_drivers 0
    foreach load $loads {
        set iterm [lindex $load 2]
        if {![is_buffer $iterm]} continue
        set output [[[$iterm getInst] findITerm X] getNet]
        if {$output eq "NULL"} continue
        foreach load_iterm [$output getITerms] {
            if {[$load_iterm isInputSignal] && ![is_buffer $load_iterm]} {
                incr leaf_drivers
                break
            }
        }
    }
    if {[llength $loads] < 2 || $leaf_drivers != [llength $loads]} continue
    lassign [split_far_groups $block $net $loads 1e18 $gap_limit $limit 0 "clkbranch_$split"] cut added
    incr split  $cut
    incr copies $added
}
global_connect
utl::info FLW 989 "$split clock branches with leaf drivers over $::env(CLOCK_BRANCH_GAP) um apart split, $copies groups on driver copies"

# ================================================================
# Register tree delay
# ================================================================

# The tree builder delays the ungated register tree with a chain of
# buffers until it reaches the latest gated branch, which leaves the
# ungated registers later than the gated ones on average and sets the
# insertion delay. Buffers are taken out of that chain until the two
# means are within one buffer delay of each other.
estimate_parasitics -placement
set_propagated_clock [all_clocks]

proc sink_means {block} {
    set ungated {}
    set gated   {}
    foreach pin [get_pins */CLK] {
        if {[string match *lgcp* [get_property [get_lib_cells -of_objects [get_cells -of_objects $pin]] name]]} continue
        if {[lsearch -exact [get_property [get_property $pin clocks] name] core_clk] < 0} continue
        set time [get_property $pin arrival_max_rise]
        if {![string is double -strict $time]} continue
        if {[get_full_name [get_nets -of_objects $pin]] eq "core_clk_tap_regs"
            || [string match clknet_*core_clk_tap_regs [get_full_name [get_nets -of_objects $pin]]]} {
            lappend ungated $time
        } else {
            lappend gated $time
        }
    }
    return [list [expr {[tcl::mathop::+ {*}$ungated] / [llength $ungated]}] \
                 [expr {[tcl::mathop::+ {*}$gated] / [llength $gated]}]]
}

# Delay chain ahead of the register tree's root, nearest the root first
set chain {}
set root_net [$block findNet core_clk_tap_regs]
if {$root_net eq "NULL"} {
    utl::warn FLW 981 "no core register tree found; the tree is left as built"
    return
}
set net [[[[$root_net getFirstOutput] getInst] findITerm A] getNet]
while {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match delaybuf_* [[$driver getInst] getName]]} break
    set loads 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} { incr loads }
    }
    if {$loads != 1} break
    lappend chain [$driver getInst]
    set net [[[$driver getInst] findITerm A] getNet]
}

lassign [sink_means $block] ungated_mean gated_mean
set step [expr {[llength $chain] ? ($ungated_mean - $gated_mean) : 0.0}]
utl::info FLW 982 [format "register tree: ungated mean %.3f ns, gated mean %.3f ns, %d delay buffers ahead of it" \
    $ungated_mean $gated_mean [llength $chain]]

# Each buffer of the chain takes about the same delay; the first one's
# is measured.
if {[llength $chain]} {
    set first [lindex $chain 0]
    set delay [expr {[get_property [get_pins [$first getName]/X] arrival_max_rise] \
                   - [get_property [get_pins [$first getName]/A] arrival_max_rise]}]
    set count [expr {min([llength $chain], int(floor($step / $delay)))}]
    if {$count > 0} {
        set names {}
        foreach inst [lrange $chain 0 [expr {$count - 1}]] { lappend names [$inst getName] }
        set cells [get_cells $names]
        if {[llength $cells] == $count} {
            remove_buffers {*}$cells
            estimate_parasitics -placement
            lassign [sink_means $block] ungated_mean gated_mean
            utl::info FLW 983 [format "register tree: %d delay buffers removed, ungated mean now %.3f ns" \
                $count $ungated_mean]
        }
    }
}
