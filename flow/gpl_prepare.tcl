# ----------------------------------------------------------------
# gpl_prepare.tcl: lane regions and clock gate copies before placement
# ----------------------------------------------------------------

set flow_dir [file dirname [info script]]
set block    [ord::get_db_block]

# Keep-outs as rows
# The global placer counts every placement blockage against the area of
# each region (the lane regions read -85% utilization and the placer
# diverged, GPL-0307), so while it runs the keep-outs are gaps in the
# rows instead, which it reads the same way. The rows and blockages are
# saved in a property of the block, and post_gpl.tcl restores them.
set saved_rows {}
set saved_blockages {}
set boxes {}
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    odb::dbBlockage_destroy $blockage
}
set saved_blockages $boxes
foreach row [$block getRows] {
    set box [$row getBBox]
    set blocked {}
    foreach keepout $boxes {
        lassign $keepout x0 y0 x1 y1
        if {$y1 <= [$box yMin] || $y0 >= [$box yMax] || $x1 <= [$box xMin] || $x0 >= [$box xMax]} continue
        lappend blocked [list $x0 $x1]
    }
    if {![llength $blocked]} continue
    set site    [$row getSite]
    set pitch   [$row getSpacing]
    lassign [$row getOrigin] origin_x origin_y
    set count   [$row getSiteCount]
    set orient  [$row getOrient]
    set name    [$row getName]
    lappend saved_rows [list $name [$site getName] $origin_x $origin_y $orient [$row getDirection] $count $pitch]
    odb::dbRow_destroy $row
    set first 0
    set piece 0
    foreach interval [lsort -integer -index 0 $blocked] {
        lassign $interval x0 x1
        set last [expr {max(0, ($x0 - $origin_x) / $pitch)}]
        if {$last > $first} {
            odb::dbRow_create $block ${name}_gpl$piece $site [expr {$origin_x + $first * $pitch}] $origin_y $orient HORIZONTAL \
                [expr {$last - $first}] $pitch
            incr piece
        }
        set first [expr {max($first, ($x1 - $origin_x + $pitch - 1) / $pitch)}]
    }
    if {$first < $count} {
        odb::dbRow_create $block ${name}_gpl$piece $site [expr {$origin_x + $first * $pitch}] $origin_y $orient HORIZONTAL \
            [expr {$count - $first}] $pitch
    }
}
odb::dbStringProperty_create $block gpl_saved_rows $saved_rows
odb::dbStringProperty_create $block gpl_saved_blockages $saved_blockages
utl::info FLW 947 "[llength $saved_blockages] keep-outs cut from [llength $saved_rows] rows for global placement"

source $flow_dir/lane_regions.tcl

# Clock gate copies
# The gates are split by a first placement without timing, so that the
# placement proper sees every copy with its registers and leaves room
# for it. Split only after global placement, the dH divider's copies
# found no free site in the rows beside their registers, which that
# placement had filled to 95%, and were legalized up to 250 um away
# (run 26).
global_placement -density [place_density_with_lb_addon]

# The read-data registers stand beside their SRAM pins, fixed, so that
# global placement leaves their rows to them; post_gpl.tcl places them
# there again and frees them.
set read_flop_status FIRM
source $flow_dir/sram_read_flops.tcl

set gate_keep_placed 0
source $flow_dir/clock_gates.tcl

# A copy whose registers all belong to one lane joins that lane's region.
set joined 0
foreach inst [$block getInsts] {
    if {[$inst getGroup] ne "NULL" || ![string match *lgcp* [[$inst getMaster] getName]]} continue
    set net [[$inst findITerm GCLK] getNet]
    if {$net eq "NULL"} continue
    set groups {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} { lappend groups [[$iterm getInst] getGroup] }
    }
    set groups [lsort -unique $groups]
    if {[llength $groups] == 1 && [lindex $groups 0] ne "NULL"} {
        [lindex $groups 0] addInst $inst
        incr joined
    }
}
utl::info FLW 939 "$joined clock gate copies joined their lane's region"

# Nets across a region's edge
# The placer's own repair stopped on a buffer that it had added to a
# net from outside a lane region into it (RSZ-2008, wire step options
# empty), so nets that join a lane to its ports or to the rest of the
# design are left alone while the regions stand. They are held after the
# gate split, which connects the copies to some of them. post_gpl.tcl frees
# them again, and the placement stage repairs them.
set held_nets {}
foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL" || [$net isDoNotTouch]} continue
    set inside  0
    set outside [llength [$net getBTerms]]
    foreach iterm [$net getITerms] {
        if {[[$iterm getInst] getGroup] ne "NULL"} { incr inside } else { incr outside }
    }
    if {$inside && $outside} {
        $net setDoNotTouch 1
        lappend held_nets [$net getName]
    }
}
odb::dbStringProperty_create $block gpl_held_nets $held_nets
utl::info FLW 944 "[llength $held_nets] nets across the lane regions' edges held during global placement"
