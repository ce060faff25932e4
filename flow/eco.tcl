# ----------------------------------------------------------------
# eco.tcl: last timing repairs on the routed database
# ----------------------------------------------------------------

set flow_dir [file dirname [info script]]
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
source $flow_dir/repair.tcl
source $flow_dir/sram_diodes.tcl

set ::step_start [clock seconds]
proc step_done {label} {
    utl::info FLW 975 [format "%s took %d s" $label [expr {[clock seconds] - $::step_start}]]
    set ::step_start [clock seconds]
}

# Sign-off extracts its slow corner with the wire capacitance scaled up
# and its fast corner with it scaled down (C_UNIT in its SPEF). Each
# corner here reads a copy of the flow's SPEF scaled the same way.
proc read_corner_spefs {spef} {
    set file [open $spef]
    set header [read $file 2000]
    close $file
    if {![regexp -line {^\*C_UNIT 1 PF$} $header]} {
        utl::error FLW 995 "$spef does not give its capacitance in PF"
    }
    foreach corner $::env(CORNERS) {
        if {![dict exists $::env(ECO_CAP_SCALE) $corner]} {
            utl::error FLW 996 "ECO_CAP_SCALE has no factor for the corner $corner"
        }
        set scaled $::env(OBJECTS_DIR)/eco_$corner.spef
        exec sed -e "0,/^\\*C_UNIT 1 PF\$/s//*C_UNIT [dict get $::env(ECO_CAP_SCALE) $corner] PF/" $spef > $scaled
        read_spef -corner $corner $scaled
        file delete $scaled
    }
}

# Setup and hold WNS and TNS at each corner, with the slew, capacitance
# and fanout misses
proc report_state {label} {
    foreach corner $::env(CORNERS) {
        set scene [sta::find_scene $corner]
        utl::info FLW 970 [format "%s, %s: setup WNS %.3f ns TNS %.1f ns, hold WNS %.3f ns TNS %.1f ns" \
            $label $corner \
            [sta::time_sta_ui [sta::worst_slack_scene $scene max]] \
            [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene max]] \
            [sta::time_sta_ui [sta::worst_slack_scene $scene min]] \
            [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene min]]]
    }
    # sta::max_fanout_violation_count crashes in this release, so the
    # fanout misses are counted from the violator report.
    utl::info FLW 974 [format "%s: %d slew, %d capacitance and %d fanout violations" $label \
        [sta::max_slew_violation_count] [sta::max_capacitance_violation_count] \
        [llength [violating_pins -max_fanout]]]
}

# Pins that break the given limit, one name each
proc violating_pins {check} {
    sta::redirect_string_begin
    report_check_types $check -violators
    set pins [dict create]
    foreach line [split [sta::redirect_string_end] \n] {
        if {[string match *VIOLATED* $line]} { dict set pins [lindex $line 0] 1 }
    }
    return [dict keys $pins]
}

# Pins of every net with the cell, place and orientation behind each,
# so that the nets whose pins change or move are found afterwards
proc net_signatures {} {
    set signatures [dict create]
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial]} continue
        set pins {}
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            lappend pins "[$inst getName]/[[$iterm getMTerm] getName] [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]"
        }
        dict set signatures [$net getName] [lsort $pins]
    }
    return $signatures
}

# ================================================================
# Routed database with its extracted parasitics
# ================================================================

read_db $::env(ECO_SOURCE)/6_final.odb

# The SPEF is read before the trunk buffers are renamed, while it still
# matches the instance names.
read_corner_spefs $::env(ECO_SOURCE)/6_final.spef
source $flow_dir/trunk_names.tcl

# The port budgets count from the clock arrival on the extracted tree.
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
step_done "loading"

report_state "routed"

proc find_pin {name} {
    # Brackets in the instance part are literal; in the pin part they
    # index a bus.
    set slash [string last / $name]
    set instance [string map [list {[} {\[} {]} {\]}] [string range $name 0 [expr {$slash - 1}]]]
    set pin [get_pins -quiet $instance/[string range $name [expr {$slash + 1}] end]]
    if {[llength $pin] != 1 || [$pin is_top_level_port]} { return "" }
    return $pin
}

# Drivers over their limits on the extracted parasitics are taken before
# any repair, because repair_design judges a net by its placement
# estimate, which can read well under the routed wire.
set routed_misses [dict create]
foreach name [concat [violating_pins -max_capacitance] [violating_pins -max_slew]] {
    set pin [find_pin $name]
    if {$pin eq "" || [get_property $pin direction] ne "output"} continue
    set db_net [sta::sta_to_db_net [get_nets -of_objects $pin]]
    dict set routed_misses $name [list [$db_net getName] [llength [$db_net getITerms]]]
}

# ================================================================
# Repair
# ================================================================

# Changed nets get placement estimates and every other net keeps its
# extracted parasitics. With global-route parasitics every change was
# routed again at once, and hold repair took a minute for each few
# buffers. The estimates take the layer values fitted to extraction:
# with the platform's values run 8's ECO read -0.244 ns after its setup
# repair and -0.621 ns once extracted, and one repaired net (an
# o21ai_1 output) went from 49 fF to 76 fF.
source $::env(LAYER_PARASITICS_FILE)
est::set_parasitics_src placement

set block [ord::get_db_block]
set ::dbu [$block getDbUnitsPerMicron]

set nets_before [net_signatures]
set masters_before [dict create]
foreach inst [$block getInsts] {
    dict set masters_before [$inst getName] [[$inst getMaster] getName]
}

# Short buffers on failing paths
# Repair at placement and global route left buffers on critical paths
# that drive one load over a few um (run 8: four buf_1 in series between
# two gates of the estimator's squarer, 0.43 ns). Each buf_1 or buf_2 on
# a failing setup path that drives one load and less than
# ECO_SHORT_BUFFER_CAP (fF), and is the only load of its input, is
# removed. A buffer whose input net has other loads stays, because
# joining the nets raised a driver to ten loads and 2.9 ns of slew, and
# so does one on a longer input net: the joined net is then judged on
# its placement estimate, which hid a nand3_1 on 760 um of detoured
# wire (2.92 ns of slew in run 9). remove_buffers runs before the
# incremental global route starts, because the router loses track of
# merged nets inside it (GRT-0013); the merged nets are touched once it
# has started, so that it routes them again.
set paths [find_timing_paths -path_delay max -slack_max 0 -group_path_count $::env(ECO_REPAIR_ITERATIONS) \
    -endpoint_path_count 1]
set short_buffers [dict create]
foreach path $paths {
    foreach point [get_property $path points] {
        set pin [get_property $point pin]
        if {[get_property $pin direction] ne "output" || [$pin is_top_level_port]} continue
        set cell [get_cells -of_objects $pin]
        if {[get_property $cell ref_name] ni {sg13g2_buf_1 sg13g2_buf_2}} continue
        if {![regexp {^(rebuffer|place|split)[0-9]+$} [get_full_name $cell]]} continue
        set net [get_nets -of_objects $pin]
        if {[$net capacitance [sta::cmd_scene] max] * 1e15 > $::env(ECO_SHORT_BUFFER_CAP)} continue
        if {[llength [get_pins -of_objects $net -filter "direction==input"]] != 1} continue
        if {[llength [get_ports -quiet -of_objects $net]] > 0} continue
        set input_net [get_nets -of_objects [get_pins -of_objects $cell -filter "direction==input"]]
        if {[llength [get_pins -of_objects $input_net -filter "direction==input"]] != 1} continue
        if {[$input_net capacitance [sta::cmd_scene] max] * 1e15 > $::env(ECO_SHORT_BUFFER_CAP)} continue
        dict set short_buffers [get_full_name $cell] [list [get_full_name $input_net] [get_full_name $net]]
    }
}
if {[dict size $short_buffers] > 0} {
    remove_buffers {*}[get_cells [dict keys $short_buffers]]
}
utl::info FLW 988 "short buffers on failing paths: [dict size $short_buffers] removed"

source $flow_dir/fastroute.tcl
remove_fillers
global_route -start_incremental

foreach {name nets} $short_buffers {
    foreach net_name $nets {
        set net [$block findNet $net_name]
        if {$net eq "NULL"} continue
        set iterm [lindex [$net getITerms] 0]
        $iterm disconnect
        $iterm connect $net
    }
}
report_state "after short buffers"

# Register clock pins over their slew
# Legalization in the densest rows put some gate copies up to 270 um
# from their registers, which they then drive over a long wire: in run 6
# 41 clock pins broke the typical corner's 150 ps (219 ps at worst). A
# net with pins over ECO_CLOCK_SLEW at the slow corner gets a strong
# buffer beside its driver, which then drives the whole routed wire. A
# buffer at the registers instead (run 8's first ECO) left the weak gate
# on the long wire and added up to 0.4 ns to those registers, and the
# core and lane_clk1 skews went over their targets. Nets whose registers
# all lie within ECO_CLOCK_REACH of the driver get no buffer: in the full
# lane band run 8's buffers for such nets were legalized 80 to 130 um
# away and made lane 1's registers 0.3 ns late. It comes ahead of every
# timing repair, which then sees the new clock arrivals.
set slow_clock_nets [dict create]
foreach pin [all_registers -clock_pins] {
    if {[[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock]} continue
    if {[get_property $pin slew_max] <= $::env(ECO_CLOCK_SLEW)} continue
    dict lappend slow_clock_nets [get_full_name [get_nets -of_objects $pin]] $pin
}
# A tree buffer that reaches a far register over a long branch keeps its
# net, and the far registers get a buffer of their own at their centre.
set clock_buffers 0
dict for {name pins} $slow_clock_nets {
    set net [get_nets $name]
    set driver [get_pins -of_objects $net -filter "direction==output"]
    if {[llength $driver] != 1} continue
    lassign [[sta::sta_to_db_pin $driver] getAvgXY] found driver_x driver_y
    set reach 0
    foreach pin $pins {
        lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
        set reach [expr {max($reach, abs($x - $driver_x) + abs($y - $driver_y))}]
    }
    if {$reach < $::env(ECO_CLOCK_REACH) * $::dbu} continue
    if {[string match {*buf_16} [get_property [get_cells -of_objects $driver] ref_name]]} {
        set sum_x 0
        set sum_y 0
        foreach pin $pins {
            lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
            incr sum_x $x
            incr sum_y $y
        }
        set x [expr {$sum_x / [llength $pins]}]
        set y [expr {$sum_y / [llength $pins]}]
        set target [list -load_pins $pins]
    } else {
        set x $driver_x
        set y $driver_y
        set target [list -net $net]
    }
    insert_buffer -buffer_cell $::env(ECO_CLOCK_BUFFER) {*}$target -buffer_name eco_clock_ -net_name eco_clock_net_ \
        -location [list [expr {double($x) / $::dbu}] [expr {double($y) / $::dbu}]]
    incr clock_buffers
}
utl::info FLW 989 "clock nets with register pins over $::env(ECO_CLOCK_SLEW) ns: [dict size $slow_clock_nets], $clock_buffers buffers added"
report_state "after clock buffers"

repair_design -match_cell_footprint -slew_margin $::env(ECO_SLEW_MARGIN) -cap_margin $::env(ECO_CAP_MARGIN)
report_state "after design repair"

# repair_design judges a net by its placement estimate, so a net that
# the router took around a macro keeps its slew and capacitance misses.
# A driver over its limit gets a buffer beside it, which drives the
# routed wire. A load pin still over its slew limit (the SRAM inputs
# allow 0.6 ns) then gets a buffer of its own beside the pin.
# Free sites near a pin
# Fillers are out, so the gaps between placed cells, blockages and macros
# are the free sites. An ECO buffer goes into the nearest gap within
# ECO_DRIVE_REACH of its pin, or is not added: in the full rows beside the
# register file the legalizer put run 8's first drive buffers 210 to
# 250 um from their gates, and the path lost 1 ns.
proc build_free_rows {} {
    set block [ord::get_db_block]
    set ::row_segments [dict create]
    foreach row [$block getRows] {
        set box [$row getBBox]
        dict lappend ::row_segments [$box yMin] [list [$box xMin] [$box xMax] [[$row getSite] getWidth] \
            [expr {[$box yMax] - [$box yMin]}]]
    }
    set ::row_ys [lsort -integer [dict keys $::row_segments]]
    set ::row_taken [dict create]
    set boxes {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] in {NONE UNPLACED}} continue
        lappend boxes [$inst getBBox]
    }
    foreach blockage [$block getBlockages] {
        lappend boxes [$blockage getBBox]
    }
    foreach box $boxes {
        set y0 [$box yMin]
        set y1 [$box yMax]
        if {[dict exists $::row_segments $y0] && $y1 - $y0 <= [lindex [dict get $::row_segments $y0] 0 3]} {
            dict lappend ::row_taken $y0 [list [$box xMin] [$box xMax]]
            continue
        }
        foreach y $::row_ys {
            if {$y >= $y1} break
            set height [lindex [dict get $::row_segments $y] 0 3]
            if {$y + $height <= $y0} continue
            dict lappend ::row_taken $y [list [$box xMin] [$box xMax]]
        }
    }
}

proc free_spot {x y width} {
    set reach [expr {$::env(ECO_DRIVE_REACH) * $::dbu}]
    set best ""
    set best_distance [expr {$reach + 1}]
    foreach row_y $::row_ys {
        if {abs($row_y - $y) > $reach} continue
        set taken [lsort -integer -index 0 [expr {[dict exists $::row_taken $row_y] ? [dict get $::row_taken $row_y] : {}}]]
        foreach segment [dict get $::row_segments $row_y] {
            lassign $segment left right site height
            set start $left
            foreach interval [concat $taken [list [list $right $right]]] {
                lassign $interval x0 x1
                set end [expr {min($x0, $right)}]
                if {$end - $start >= $width} {
                    set want [expr {min(max($x - $width / 2, $start), $end - $width)}]
                    set spot [expr {$left + int(ceil(double($want - $left) / $site)) * $site}]
                    if {$spot + $width > $end} { incr spot -$site }
                    if {$spot >= $start} {
                        set distance [expr {abs($spot + $width / 2 - $x) + abs($row_y + $height / 2 - $y)}]
                        if {$distance < $best_distance} {
                            set best_distance $distance
                            set best [list $spot $row_y]
                        }
                    }
                }
                set start [expr {max($start, $x1)}]
                if {$start >= $right} break
            }
        }
    }
    if {$best ne ""} {
        lassign $best spot row_y
        dict lappend ::row_taken $row_y [list $spot [expr {$spot + $width}]]
    }
    return $best
}

# Inserts master beside pin, on its net (-net) or before given loads
# (-load_pins); returns 0 where no free site is near enough. A buffer
# that repairs a slew or capacitance limit (rule 1) goes beside the pin
# even then, and the legalizer finds its place.
proc drive_buffer {pin master rule args} {
    lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
    set width [[[ord::get_db] findMaster $master] getWidth]
    set spot [free_spot $x $y $width]
    set prefix eco_drive_
    if {$spot eq "" && $rule} {
        set spot [list $x $y]
        set prefix eco_rule_
    }
    if {$spot eq ""} {
        incr ::drive_no_room
        return 0
    }
    lassign $spot spot_x spot_y
    insert_buffer -buffer_cell $master {*}$args -buffer_name $prefix -net_name ${prefix}net_ \
        -location [list [expr {double($spot_x) / $::dbu}] [expr {double($spot_y) / $::dbu}]]
    return 1
}

build_free_rows
set ::drive_no_room 0

# A driver over its limit before repair is buffered too where repair
# left its net as routed.
set over [concat [violating_pins -max_capacitance] [violating_pins -max_slew]]
dict for {name routed} $routed_misses {
    set pin [find_pin $name]
    if {$pin eq ""} continue
    set db_net [sta::sta_to_db_net [get_nets -of_objects $pin]]
    if {[list [$db_net getName] [llength [$db_net getITerms]]] eq $routed} { lappend over $name }
}
set drivers 0
foreach name $over {
    set pin [find_pin $name]
    if {$pin eq "" || [get_property $pin direction] ne "output"} continue
    set net [get_nets -of_objects $pin]
    set db_net [sta::sta_to_db_net $net]
    if {[$db_net getSigType] ne "SIGNAL" || [info exists buffered([$db_net getName])]} continue
    set buffered([$db_net getName]) 1
    incr drivers [drive_buffer $pin $::env(ECO_DRIVE_BUFFER) 1 -net $net]
}
# The incremental global route sees none of the routed nets, so a net
# with pins on two sides of a macro is sent straight across it, through
# the few Metal2 and Metal4 tracks that the macro leaves and the routed
# nets already hold. With a buffer beside each slow SRAM input as well,
# the detailed router ended with 107 shorts to the macro straps on run 4
# and did not clear them in 64 passes. Such nets get no buffer of the
# ECO's own at their loads; repair_timing may still change them.
set ::macros {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set inset [expr {2 * $::dbu}]
    lappend ::macros [list [expr {[$box xMin] + $inset}] [expr {[$box yMin] + $inset}] \
        [expr {[$box xMax] - $inset}] [expr {[$box yMax] - $inset}]]
}
proc crosses_macro {net} {
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
        lassign [$iterm getAvgXY] found x y
        if {$found} {
            lappend xs $x
            lappend ys $y
        }
    }
    foreach bterm [$net getBTerms] {
        set box [$bterm getBBox]
        lappend xs [$box xMin]
        lappend ys [$box yMin]
    }
    if {[llength $xs] < 2} { return 0 }
    set x0 [tcl::mathfunc::min {*}$xs]
    set x1 [tcl::mathfunc::max {*}$xs]
    set y0 [tcl::mathfunc::min {*}$ys]
    set y1 [tcl::mathfunc::max {*}$ys]
    foreach box $::macros {
        lassign $box left bottom right top
        if {$x0 < $right && $x1 > $left && $y0 < $top && $y1 > $bottom} { return 1 }
    }
    return 0
}

# A net across a macro gets a strong buffer beside its driver instead,
# which drives the whole routed wire (run 8: a buf_2 on 187 fF round
# res_window gave out_buf's A_DIN[28] 0.81 ns).
set loads 0
set crossing 0
foreach name [violating_pins -max_slew] {
    set pin [find_pin $name]
    if {$pin eq "" || [get_property $pin direction] ne "input"} continue
    set net [get_nets -of_objects $pin]
    set db_net [sta::sta_to_db_net $net]
    if {[$db_net getSigType] ne "SIGNAL"} continue
    if {[crosses_macro $db_net]} {
        if {[info exists buffered([$db_net getName])]} continue
        set buffered([$db_net getName]) 1
        set driver [get_pins -of_objects $net -filter "direction==output"]
        if {[llength $driver] != 1} continue
        if {[drive_buffer $driver $::env(ECO_SETUP_DRIVE_BUFFER) 0 -net $net]} {
            incr crossing
        } elseif {[get_property [get_cells -of_objects $driver] ref_name] in {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4}} {
            # No free site near a buffer driver: it is upsized instead.
            replace_cell [get_cells -of_objects $driver] $::env(ECO_SETUP_DRIVE_BUFFER)
            incr crossing
        } else {
            incr crossing [drive_buffer $driver $::env(ECO_SETUP_DRIVE_BUFFER) 1 -net $net]
        }
        continue
    }
    incr loads [drive_buffer $pin $::env(ECO_DRIVE_BUFFER) 1 -load_pins $pin]
}
utl::info FLW 976 "routed nets over their limits: $drivers drivers and $loads load pins buffered, $crossing nets across macros buffered at their drivers"

# Heavy nets on failing paths
# A routed net that runs round a macro can carry a few hundred fF behind
# a small driver within its limits (run 6: a butterfly flop driving
# 336 fF with 0.95 ns of clock-to-output). Each output on a failing
# setup path that drives more than ECO_SETUP_DRIVE_CAP gets one buffer
# beside it, which then drives the routed wire. So does a logic gate
# whose output slew is over ECO_SETUP_DRIVE_SLEW: the kit has one size
# of a22oi, o21ai and mux2_1 alone, so sizing cannot help them (run 8's
# worst path: an o21ai_1 on 76 fF at 1.16 ns of slew). The pins are
# collected first, because a path does not outlive a netlist change.
#
# A buffer moves the worst path of an endpoint to another branch, which
# can carry its own heavy net (run 8: one flop of bf2i_3 after another,
# each on 270 to 330 fF), so the search repeats for up to
# ECO_DRIVE_ROUNDS rounds while it finds new pins.
for {set round 1} {$round <= $::env(ECO_DRIVE_ROUNDS)} {incr round} {
    set paths [find_timing_paths -path_delay max -slack_max 0 -group_path_count $::env(ECO_REPAIR_ITERATIONS) \
        -endpoint_path_count 1]
    set heavy_pins {}
    set slow_pins {}
    foreach path $paths {
        foreach point [get_property $path points] {
            set pin [get_property $point pin]
            if {[get_property $pin direction] ne "output" || [$pin is_top_level_port]} continue
            set net [get_nets -of_objects $pin]
            set db_net [sta::sta_to_db_net $net]
            if {[$db_net getSigType] ne "SIGNAL" || [info exists buffered([$db_net getName])]} continue
            set buffered([$db_net getName]) 1
            set master [get_property [get_cells -of_objects $pin] ref_name]
            set load [expr {[$net capacitance [sta::cmd_scene] max] * 1e15}]
            if {$load > $::env(ECO_SETUP_DRIVE_CAP)} {
                if {[string match {*buf_8} $master] || [string match {*buf_16} $master]} continue
                lappend heavy_pins $pin $::env(ECO_SETUP_DRIVE_BUFFER)
            } elseif {[get_property $pin slew_max] > $::env(ECO_SETUP_DRIVE_SLEW)} {
                if {[string match {*_buf_*} $master] || [string match {*_inv_*} $master]} continue
                lappend slow_pins $pin $::env(ECO_SETUP_SLEW_BUFFER)
            }
        }
    }
    foreach {pin buffer} [concat $heavy_pins $slow_pins] {
        drive_buffer $pin $buffer 0 -net [get_nets -of_objects $pin]
    }
    utl::info FLW 990 [format "drive round %d: %d outputs over %s fF and %d logic outputs over %s ns of slew, %d without a free site near" \
        $round [expr {[llength $heavy_pins] / 2}] $::env(ECO_SETUP_DRIVE_CAP) [expr {[llength $slow_pins] / 2}] \
        $::env(ECO_SETUP_DRIVE_SLEW) $::drive_no_room]
    if {[llength $heavy_pins] + [llength $slow_pins] == 0} break
}
report_state "after drive buffers"
step_done "design repair"

# Buffer removal is skipped: on a routed database the incremental
# router holds no global route for the merged nets and stopped with
# GRT-0703. Buffering is skipped too: with removal off nothing takes
# out the runs of rebuffer cells that it strings, and on run 6 fifteen
# buf_1 in series, legalized apart, cost 2.3 ns once routed.
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -repair_tns $::env(TNS_END_PERCENT) \
    -max_iterations $::env(ECO_REPAIR_ITERATIONS) -skip_buffer_removal -skip_buffering -match_cell_footprint \
    -verbose
report_state "after setup repair"
step_done "setup repair"

# Hold is repaired with scan_en and test_mode free, so that the shift
# paths get their hold buffers too. Setup and the reports stay in the
# functional mode, at its period.
set test_ports [get_ports {scan_en test_mode}]
unset_case_analysis $test_ports
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -max_iterations $::env(ECO_REPAIR_ITERATIONS) \
    -skip_buffer_removal -match_cell_footprint -verbose

# repair_timing can leave a few hold endpoints (RSZ-0064). Each gets one
# delay cell on its own pin where its setup slack allows. The endpoints
# are collected first, because a path does not outlive a netlist change.
set paths [find_timing_paths -path_delay min -slack_max $::env(ECO_HOLD_MARGIN) \
    -group_path_count $::env(ECO_HOLD_CELLS) -endpoint_path_count 1]
set endpoints [lmap path $paths {get_property $path endpoint}]
set inserted 0
set skipped 0
foreach pin $endpoints {
    if {[get_property $pin direction] ne "input"} continue
    if {[get_property $pin slack_max] < $::env(ECO_HOLD_SETUP_ROOM)} {
        incr skipped
        continue
    }
    insert_buffer -buffer_cell $::env(ECO_HOLD_CELL) -load_pins $pin -buffer_name eco_hold_ -net_name eco_hold_net_
    incr inserted
}
utl::info FLW 971 "$inserted delay cells on the last hold endpoints, $skipped endpoints without the setup slack for one"
set_case_analysis 0 $test_ports
report_state "after hold repair"
step_done "hold repair"

# A buffer that the ECO put before an SRAM input leaves the pin's diode
# on the other net, so such pins get one again. The diodes of global
# route stand where legalization put them, up to SRAM_DIODE_LEGAL_REACH
# from their pins, so a diode or driver within that reach counts here.
# Within SRAM_DIODE_REACH alone, a pin whose diode was legalized farther
# away would get a second one, and the wire to it adds slew.
set diode_reach $::env(SRAM_DIODE_REACH)
set ::env(SRAM_DIODE_REACH) $::env(SRAM_DIODE_LEGAL_REACH)
sram_diodes "after the ECO's repairs"
set ::env(SRAM_DIODE_REACH) $diode_reach
step_done "SRAM input diodes"


# ================================================================
# Placement of new and resized cells
# ================================================================

# Unchanged cells are locked while the new ones are legalized, so only
# new and resized cells move. Where that fails (DPL-0036 on a resized
# spectra read-data register, in a second ECO round on run 18), the
# unchanged cells near the changed ones are released too.
proc legalize_changed {} {
    set block [ord::get_db_block]
    set targets [dict create]
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $::masters_before $name] && [dict get $::masters_before $name] eq [[$inst getMaster] getName]} {
            continue
        }
        if {![[$inst getMaster] isBlock] && [$inst getPlacementStatus] ni {FIRM LOCKED FIXED COVER}} {
            dict set targets $name [$inst getLocation]
        }
    }
    legalize_changed_cells $::masters_before
    return $targets
}

# A buffer whose nearest free sites are far from its driver drives a
# long wire from the weak gate instead of taking it over (run 8's first
# trial of drive buffers: buffers legalized 210 to 250 um from gates in
# the full rows beside the register file, and -1.77 ns once extracted).
# ECO buffers that moved more than ECO_MAX_MOVE (um) are taken back,
# and their nets joined again. Upsized cells stay where they land: in
# the full rows beside the register file, taking them back cost the
# fitter's operand select 0.1 ns.
proc unbuffer {inst} {
    set block [ord::get_db_block]
    set input_net [[$inst findITerm A] getNet]
    set output_net [[$inst findITerm X] getNet]
    if {[string match eco_*_net_* [$output_net getName]]} {
        set kept $input_net
        set dropped $output_net
    } else {
        set kept $output_net
        set dropped $input_net
    }
    odb::dbInst_destroy $inst
    foreach iterm [$dropped getITerms] {
        $iterm disconnect
        $iterm connect $kept
    }
    odb::dbNet_destroy $dropped
}

set targets [legalize_changed]
set far_buffers 0
dict for {name target} $targets {
    set inst [$block findInst $name]
    lassign $target x y
    lassign [$inst getLocation] new_x new_y
    if {abs($new_x - $x) + abs($new_y - $y) <= $::env(ECO_MAX_MOVE) * $::dbu} continue
    if {[regexp {^eco_drive_[0-9]+$} $name]} {
        unbuffer $inst
        incr far_buffers
    }
}
utl::info FLW 987 "legalized over $::env(ECO_MAX_MOVE) um away: $far_buffers buffers removed"
if {$far_buffers > 0} {
    legalize_changed
}
check_placement -verbose
check_sram_diodes "after the ECO's placement"
report_state "after placement"
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -format full_clock_expanded \
    > $::env(REPORTS_DIR)/eco_setup_placed.rpt
step_done "placement"

# ================================================================
# Routing of the touched nets
# ================================================================

set touched 0
dict for {name pins} [net_signatures] {
    if {[dict exists $nets_before $name] && [dict get $nets_before $name] eq $pins} continue
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
    incr touched
}
utl::info FLW 973 "$touched nets changed or moved and are routed again"

# A few edges over capacity are left to detailed routing, as in
# post_grt.tcl; the report keeps where they are.
global_route -end_incremental -allow_congestion -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt
step_done "incremental global route"

# Reread, the routed clock nets break the spacing of their non-default
# rules in hundreds of places (742 on run 4, none of them against the
# technology's own rules), and each detailed route then spent three
# passes over the whole die on them. Their wires stay as routed, and
# the rules are taken off for the ECO route.
set ndr_nets 0
foreach net [$block getNets] {
    if {[$net getNonDefaultRule] ne "NULL"} {
        $net setNonDefaultRule NULL
        incr ndr_nets
    }
}
utl::info FLW 994 "non-default rules taken off $ndr_nets clock nets"

set ::route_args [list -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -output_maze $::env(RESULTS_DIR)/maze.log \
    -verbose 1]
append_env_var ::route_args dbProcessNode -db_process_node 1
append_env_var ::route_args OR_SEED -or_seed 1
append_env_var ::route_args OR_K -or_k 1
append_env_var ::route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var ::route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1

# The incremental global route sees none of the routed nets, so its
# overflow (GRT-0115) means little; but once repair_antennas has saved
# the guides with that flag, the detailed router refuses them (DRT-0352).
# The flagged guides are written again without it.
proc clear_guide_congestion {} {
    set cleared 0
    foreach net [[ord::get_db_block] getNets] {
        foreach guide [$net getGuides] {
            if {![$guide isCongested]} continue
            set copy [odb::dbGuide_create $net [$guide getLayer] [$guide getViaLayer] [$guide getBox] 0]
            $copy setIsConnectedToTerm [$guide isConnectedToTerm]
            $copy setIsJumper [$guide isJumper]
            odb::dbGuide_destroy $guide
            incr cleared
        }
    }
    if {$cleared > 0} {
        utl::info FLW 992 "congestion flag taken off $cleared route guides"
    }
}

# The router can stop on a pin without an access point (DRT-1231), also
# on a net that the ECO did not touch. That net's wires are destroyed
# too and the route is run again.
proc route_eco {} {
    clear_guide_congestion
    for {set attempt 1} {1} {incr attempt} {
        utl::teeStringBegin
        set failed [catch {detailed_route {*}$::route_args} message]
        set text [utl::teeStringEnd]
        if {!$failed} break
        set pins [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $text]
        if {$pins eq "" || $attempt >= $::env(ECO_ROUTE_ATTEMPTS)} {
            error $message
        }
        foreach {match name} $pins {
            set iterm [[ord::get_db_block] findITerm $name]
            if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
                utl::error FLW 977 "pin $name named by DRT-1231 is not connected"
            }
            set net [$iterm getNet]
            if {[$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
            }
            utl::warn FLW 978 "route attempt $attempt: $name has no access point, [$net getName] is routed again"
        }
    }
    set violations [drt::detailed_route_num_drvs]
    if {$violations > 0} {
        utl::error FLW 980 "the ECO route ends with $violations router violations ($::env(REPORTS_DIR)/eco_route_drc.rpt)"
    }
}

route_eco
step_done "detailed route"

# Rerouted long nets can break the antenna rule again. The diodes take
# a margin, so that one more route is usually enough.
set antennas [check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas_route.log]
for {set round 1} {$round <= $::env(ECO_ANTENNA_ITERATIONS) && $antennas > 0} {incr round} {
    repair_antennas -ratio_margin $::env(ECO_ANTENNA_MARGIN)
    route_eco
    set antennas [check_antennas]
    step_done "antenna repair $round"
}
check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.log
if {$antennas > 0} {
    utl::warn FLW 997 "$antennas nets break the antenna rule after $::env(ECO_ANTENNA_ITERATIONS) rounds of repair"
}

utl::info FLW 979 "after the ECO route: [drt::detailed_route_num_drvs] router violations, $antennas antenna violations"
if {![design_is_routed]} {
    utl::error FLW 998 "the ECO route leaves unrouted nets"
}

# ================================================================
# Fill and results
# ================================================================

filler_placement $::env(FILL_CELLS)
global_connect
check_placement

# Netlist readers mix up an instance and a net of the same name.
foreach inst [$block getInsts] {
    if {[$block findNet [$inst getName]] ne "NULL"} {
        utl::error FLW 999 "instance [$inst getName] has the name of a net"
    }
}

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
orfs_write_sdc $::env(RESULTS_DIR)/6_final.sdc
step_done "fill and results"

# ================================================================
# Timing on the extracted result
# ================================================================

# Extraction drops the router's patches, so it follows the written
# database.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
set spef $::env(OBJECTS_DIR)/eco.spef
write_spef $spef
read_corner_spefs $spef
file delete $spef
report_state "after the ECO, extracted"

# The timer's report commands redirect with '>' only; '>>' stopped the
# stage after the results were written.
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -format full_clock_expanded \
    > $::env(REPORTS_DIR)/eco_setup.rpt
report_checks -path_delay min -group_path_count 5 -fields {slew cap fanout} -format full_clock_expanded \
    > $::env(REPORTS_DIR)/eco_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $::env(REPORTS_DIR)/eco_rules.rpt
step_done "extraction and report"
