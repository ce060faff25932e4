# ----------------------------------------------------------------
# clock_gates.tcl: clock gates split into local copies
# ----------------------------------------------------------------

# A gate whose registers spread over a unit needs a subtree of its own
# below its weak output, and the tree builder then delays every other
# branch to match the latest such subtree. Each gate is therefore split
# into copies that drive at most CLOCK_GATE_FANOUT registers within
# CLOCK_GATE_SPAN, grouped by place, and every copy sits at the centre
# of its group. The copies share the gate's clock, enable and test
# enable. Four registers within 40 um keep the gate's output slew under
# 150 ps at the typical corner.
#
# The split runs after global placement, so that the copies are
# legalized with every other cell. Made at the tree stage alone, in
# rows that the tree and hold buffers had filled, 26 copies of run 18
# were legalized 80 to 250 um from their registers, and the ECO stage
# then buffered their clock nets (36 buffers, core clock skew 0.87 ns).
# Later steps source this file again for gates whose registers moved
# apart or away since (gate_keep_placed 1 leaves every gate within
# CLOCK_GATE_SPAN of its registers' centre where it was placed).
proc split_by_place {loads limit span} {
    set xs [lmap load $loads {lindex $load 0}]
    set ys [lmap load $loads {lindex $load 1}]
    set width  [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {[llength $loads] <= $limit && max($width, $height) <= $span} { return [list $loads] }
    set axis   [expr {$width >= $height ? 0 : 1}]
    set loads  [lsort -integer -index $axis $loads]
    set middle [expr {[llength $loads] / 2}]
    if {[llength $loads] > $limit} {
        set groups [expr {int(ceil([llength $loads] / double($limit)))}]
        set middle [expr {int(ceil($groups / 2.0)) * [llength $loads] / $groups}]
    }
    return [concat [split_by_place [lrange $loads 0 [expr {$middle - 1}]] $limit $span] \
                   [split_by_place [lrange $loads $middle end] $limit $span]]
}

proc group_centre {group} {
    set sum_x 0
    set sum_y 0
    foreach load $group {
        incr sum_x [lindex $load 0]
        incr sum_y [lindex $load 1]
    }
    return [list [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]]
}

set gate_block [ord::get_db_block]
set gate_limit $::env(CLOCK_GATE_FANOUT)
set gate_span  [expr {$::env(CLOCK_GATE_SPAN) * [$gate_block getDbUnitsPerMicron]}]
set gates  {}
foreach inst [$gate_block getInsts] {
    if {[string match *lgcp* [[$inst getMaster] getName]]} { lappend gates $inst }
}
set copies 0
foreach inst $gates {
    set output [$inst findITerm GCLK]
    if {[$output getNet] eq "NULL"} continue
    set gated_net [$output getNet]
    set loads {}
    foreach iterm [$gated_net getITerms] {
        if {![$iterm isInputSignal]} continue
        lassign [$iterm getAvgXY] found x y
        lappend loads [list $x $y $iterm]
    }
    if {![llength $loads]} continue

    set groups [split_by_place $loads $gate_limit $gate_span]
    if {[llength $groups] == 1 && $gate_keep_placed} {
        lassign [group_centre [lindex $groups 0]] x y
        lassign [$inst getLocation] gate_x gate_y
        if {abs($gate_x - $x) + abs($gate_y - $y) <= $gate_span} continue
    }
    set suffix 0
    for {set index 0} {$index < [llength $groups]} {incr index} {
        set group [lindex $groups $index]
        if {$index == 0} {
            set copy $inst
        } else {
            # A second split numbers its copies after the first one's.
            incr suffix
            while {[$gate_block findInst "[$inst getName]_copy$suffix"] ne "NULL"
                   || [$gate_block findNet "[$gated_net getName]_copy$suffix"] ne "NULL"} {
                incr suffix
            }
            set copy [odb::dbInst_create $gate_block [$inst getMaster] "[$inst getName]_copy$suffix"]
            foreach iterm [$inst getITerms] {
                if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                    [$copy findITerm [[$iterm getMTerm] getName]] connect [$iterm getNet]
                }
            }
            set copy_net [odb::dbNet_create $gate_block "[$gated_net getName]_copy$suffix"]
            $copy_net setSigType CLOCK
            [$copy findITerm GCLK] connect $copy_net
            foreach load $group {
                set iterm [lindex $load 2]
                $iterm disconnect
                $iterm connect $copy_net
            }
            incr copies
        }
        lassign [group_centre $group] x y
        $copy setLocation $x $y
        $copy setPlacementStatus PLACED
    }
}
global_connect
utl::info FLW 940 "clock gates: [llength $gates] gates, $copies copies added, at most $gate_limit registers over $::env(CLOCK_GATE_SPAN) um each"
