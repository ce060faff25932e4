# ----------------------------------------------------------------
# post_gpl.tcl: steps after global placement
# ----------------------------------------------------------------

set flow_dir [file dirname [info script]]
set block    [ord::get_db_block]

# Lane regions
# Buffers that the placer's own repair put on a lane's nets belong to
# no region, so the placer kept them out of the lane band. Each one
# whose pins all lead to one lane, to its port or to other such buffers
# moves to the centre of its pins. The nets across the regions' edges
# are freed and the regions removed.
array unset lane_member
foreach region [$block getRegions] {
    foreach group [$region getGroups] {
        foreach inst [$group getInsts] { set lane_member([$inst getName]) [$region getName] }
    }
}
set buffers {}
array unset is_buffer
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[$inst getGroup] eq "NULL" && [regexp {_(buf|inv)_} $master]} {
        lappend buffers $inst
        set is_buffer([$inst getName]) 1
    }
}
set moved 0
for {set pass 0} {$pass < 2} {incr pass} {
    foreach inst $buffers {
        set lane ""
        set sum_x 0
        set sum_y 0
        set count 0
        set foreign 0
        foreach iterm [$inst getITerms] {
            if {![$iterm isInputSignal] && ![$iterm isOutputSignal]} continue
            set net [$iterm getNet]
            if {$net eq "NULL"} continue
            foreach bterm [$net getBTerms] {
                set box [$bterm getBBox]
                incr sum_x [expr {([$box xMin] + [$box xMax]) / 2}]
                incr sum_y [expr {([$box yMin] + [$box yMax]) / 2}]
                incr count
            }
            foreach term [$net getITerms] {
                set other [$term getInst]
                if {$other eq $inst} continue
                set name [$other getName]
                if {[info exists lane_member($name)]} {
                    if {$lane eq ""} { set lane $lane_member($name) }
                    if {$lane ne $lane_member($name)} { incr foreign }
                } elseif {![info exists is_buffer($name)]} {
                    incr foreign
                }
                lassign [$term getAvgXY] found x y
                incr sum_x $x
                incr sum_y $y
                incr count
            }
        }
        if {$lane eq "" || $foreign || !$count} continue
        set master [$inst getMaster]
        $inst setLocation [expr {$sum_x / $count - [$master getWidth] / 2}] [expr {$sum_y / $count - [$master getHeight] / 2}]
        if {![info exists lane_member([$inst getName])]} {
            set lane_member([$inst getName]) $lane
            incr moved
        }
    }
}
set held_nets [odb::dbStringProperty_find $block gpl_held_nets]
if {$held_nets eq "NULL"} {
    utl::error FLW 943 "the nets held during global placement are not recorded"
}
foreach name [$held_nets getValue] {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        utl::error FLW 942 "net $name, held during global placement, is gone"
    }
    $net setDoNotTouch 0
}
odb::dbProperty_destroy $held_nets
foreach region [$block getRegions] {
    foreach group [$region getGroups] {
        foreach inst [$group getInsts] { $group removeInst $inst }
        odb::dbGroup_destroy $group
    }
    odb::dbRegion_destroy $region
}
utl::info FLW 946 "lane regions removed, $moved buffers moved to their lanes"

# Keep-outs
# The rows and blockages that gpl_prepare.tcl saved are restored.
set saved_rows [odb::dbStringProperty_find $block gpl_saved_rows]
set saved_blockages [odb::dbStringProperty_find $block gpl_saved_blockages]
if {$saved_rows eq "NULL" || $saved_blockages eq "NULL"} {
    utl::error FLW 948 "the rows and keep-outs saved before global placement are missing"
}
foreach row [$block getRows] {
    if {[string match *_gpl* [$row getName]]} { odb::dbRow_destroy $row }
}
foreach saved [$saved_rows getValue] {
    lassign $saved name site_name origin_x origin_y orient direction count pitch
    set site NULL
    foreach lib [[ord::get_db] getLibs] {
        if {[$lib findSite $site_name] ne "NULL"} { set site [$lib findSite $site_name] }
    }
    odb::dbRow_create $block $name $site $origin_x $origin_y $orient $direction $count $pitch
}
foreach box [$saved_blockages getValue] {
    odb::dbBlockage_create $block {*}$box
}
utl::info FLW 949 "[llength [$saved_rows getValue]] rows and [llength [$saved_blockages getValue]] keep-outs restored"
odb::dbProperty_destroy $saved_rows
odb::dbProperty_destroy $saved_blockages

set read_flop_status PLACED
source $flow_dir/sram_read_flops.tcl

# Gates whose registers stayed together keep the place that global
# placement gave them; the rest are split again.
set gate_keep_placed 1
source $flow_dir/clock_gates.tcl
source $flow_dir/scan_stitch.tcl
