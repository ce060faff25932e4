# ----------------------------------------------------------------
# repair.tcl: timing repair steps shared by the later stages
# ----------------------------------------------------------------

# Slack summary line for the log, at every loaded corner
proc report_slack {label} {
    utl::info FLW 961 [format "%s: setup WNS %.3f ns TNS %.1f ns, hold WNS %.3f ns TNS %.1f ns" $label \
        [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::total_negative_slack_cmd max]] \
        [sta::time_sta_ui [sta::worst_slack_cmd min]] [sta::time_sta_ui [sta::total_negative_slack_cmd min]]]
}

# repair_timing can string long runs of rebuffer cells on a side path
# and then fail on that path. Runs of at least min_length are removed;
# the list is checked first, because remove_buffers with no names
# removes every buffer, the clock tree's too.
proc remove_rebuffer_chains {min_length} {
    set block [ord::get_db_block]
    set chained [dict create]
    foreach inst [$block getInsts] {
        if {![string match rebuffer* [$inst getName]]} continue
        set input [$inst findITerm A]
        if {$input eq "NULL" || [$input getNet] eq "NULL"} continue
        set driver [[$input getNet] getFirstOutput]
        if {$driver ne "NULL" && [string match rebuffer* [[$driver getInst] getName]]} continue

        # Walk forward while the run continues into a single rebuffer load
        set chain [list [$inst getName]]
        set current $inst
        while {1} {
            set net [[$current findITerm X] getNet]
            if {$net eq "NULL"} break
            set loads {}
            foreach iterm [$net getITerms] {
                if {[$iterm isInputSignal]} { lappend loads $iterm }
            }
            if {[llength $loads] != 1 || [llength [$net getBTerms]] > 0} break
            set next [[lindex $loads 0] getInst]
            if {![string match rebuffer* [$next getName]] || [$next findITerm A] eq "NULL"} break
            lappend chain [$next getName]
            set current $next
        }
        if {[llength $chain] >= $min_length} {
            foreach name $chain { dict set chained $name 1 }
        }
    }

    set names [dict keys $chained]
    if {[llength $names] == 0} {
        utl::info FLW 962 "no rebuffer runs of $min_length or more"
        return 0
    }
    set cells [get_cells $names]
    if {[llength $cells] != [llength $names]} {
        utl::error FLW 964 "rebuffer runs: [llength $names] names matched [llength $cells] cells"
    }
    utl::info FLW 963 "removing [llength $cells] buffers in rebuffer runs of $min_length or more"
    remove_buffers {*}$cells
    return [llength $cells]
}

# Setup repair in two passes. The first may buffer; its long rebuffer
# runs are then removed and the second pass only sizes, swaps and
# clones, so that it cannot string new runs. Buffers are not removed
# while global routing is incremental (remove is 0), because the router
# then loses track of the merged nets (GRT-0013), and repair_timing's own
# buffer removal is held off there too: the merged net has no route
# until the next incremental pass, and one removal on such a net took a
# trial from -0.048 to -0.885 ns.
proc repair_setup {iterations {remove 1}} {
    set options [expr {$remove ? {} : {-skip_buffer_removal}}]
    repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -repair_tns $::env(TNS_END_PERCENT) \
        -max_iterations $iterations -match_cell_footprint -verbose {*}$options
    if {$remove && [remove_rebuffer_chains $::env(REBUFFER_RUN_LIMIT)] > 0} {
        repair_design -match_cell_footprint
    }
    repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -repair_tns $::env(TNS_END_PERCENT) \
        -max_iterations $iterations -skip_buffering -match_cell_footprint -verbose {*}$options
}

# Runs a step in the caller's scope and logs how long it took
proc timed_step {label body} {
    set start [clock milliseconds]
    uplevel 1 $body
    utl::info FLW 965 [format "%s: %.0f s" $label [expr {([clock milliseconds] - $start) / 1000.0}]]
}

# Slew, capacitance and fanout misses. Fanout is counted on the
# database: sta::max_fanout_violation_count crashed once in the
# global-route stage (CheckFanouts::check).
proc report_design_rules {label fanout_limit} {
    set fanout_misses 0
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] in {POWER GROUND}} continue
        set loads 0
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} { incr loads }
        }
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "OUTPUT"} { incr loads }
        }
        if {$loads > $fanout_limit} { incr fanout_misses }
    }
    utl::info FLW 966 [format "%s: %d slew, %d capacitance and %d fanout violations" $label \
        [sta::max_slew_violation_count] [sta::max_capacitance_violation_count] $fanout_misses]
}

# Gcells whose global-route usage exceeds capacity on a routing layer,
# read from the block's gcell grid, which every global route writes
# back: excess, layer, box in um, usage and capacity of each
proc overflow_gcells {} {
    set block [ord::get_db_block]
    set grid  [$block getGCellGrid]
    if {$grid eq "NULL"} {
        utl::error FLW 967 "the block has no gcell grid"
    }
    set tech    [[ord::get_db] getTech]
    set dbu     [$block getDbUnitsPerMicron]
    set columns [$grid getGridX]
    set rows    [$grid getGridY]
    lappend columns [[$block getDieArea] xMax]
    lappend rows    [[$block getDieArea] yMax]
    set cells {}
    for {set level 1} {$level <= [$tech getRoutingLayerCount]} {incr level} {
        set layer [$tech findRoutingLayer $level]
        for {set x 0} {$x < [llength $columns] - 1} {incr x} {
            for {set y 0} {$y < [llength $rows] - 1} {incr y} {
                set usage    [$grid getUsage $layer $x $y]
                set capacity [$grid getCapacity $layer $x $y]
                if {$usage > $capacity} {
                    set box {}
                    foreach value [list [lindex $columns $x] [lindex $rows $y] \
                                       [lindex $columns [expr {$x + 1}]] [lindex $rows [expr {$y + 1}]]] {
                        lappend box [expr {double($value) / $dbu}]
                    }
                    lappend cells [list [expr {$usage - $capacity}] [$layer getName] {*}$box $usage $capacity]
                }
            }
        }
    }
    return $cells
}

# Total overflow, logged with the worst gcells
proc route_overflow {label} {
    set cells [overflow_gcells]
    set total 0
    foreach cell $cells {
        set total [expr {$total + [lindex $cell 0]}]
    }
    utl::info FLW 967 [format "%s: overflow %g in %d gcells" $label $total [llength $cells]]
    foreach cell [lrange [lsort -real -decreasing -index 0 $cells] 0 9] {
        lassign $cell excess layer x0 y0 x1 y1 usage capacity
        utl::info FLW 967 [format "  %s gcell at %.1f %.1f um: usage %g of %g" $layer $x0 $y0 $usage $capacity]
    }
    return $total
}

# Hold repair, called again while it still improves: a later call
# starts from the routes and parasitics of the buffers that the last
# one added (on run 4's database one call stopped once at -0.55 ns
# where a second reached zero).
proc repair_hold {iterations passes} {
    for {set pass 1} {$pass <= $passes} {incr pass} {
        set before [sta::time_sta_ui [sta::total_negative_slack_cmd min]]
        if {$before >= 0.0} break
        repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -max_iterations $iterations \
            -match_cell_footprint -verbose
        set after [sta::time_sta_ui [sta::total_negative_slack_cmd min]]
        utl::info FLW 968 [format "hold pass %d: TNS %.3f to %.3f ns" $pass $before $after]
        if {$after <= $before} break
    }
}

# Master of every instance, to tell new and resized cells afterwards
proc cell_masters {} {
    set masters [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        dict set masters [$inst getName] [[$inst getMaster] getName]
    }
    return $masters
}

# Cells added and resized since masters was taken
proc report_changed_cells {label masters} {
    set added   [dict create]
    set resized 0
    foreach inst [[ord::get_db_block] getInsts] {
        set name   [$inst getName]
        set master [[$inst getMaster] getName]
        if {![dict exists $masters $name]} {
            dict incr added $master
        } elseif {[dict get $masters $name] ne $master} {
            incr resized
        }
    }
    set count 0
    set kinds {}
    foreach master [lsort [dict keys $added]] {
        incr count [dict get $added $master]
        lappend kinds "[dict get $added $master] $master"
    }
    utl::info FLW 960 "$label: $count cells added ([join $kinds {, }]), $resized resized"
}

# Detailed placement that moves only the cells added or resized since
# masters was taken; every other placed cell is locked meanwhile, so
# that legalization shifts no neighbours and reroutes few nets.
#
# A changed cell can find no free site within reach when its neighbours
# are held (runs 15 and 17: three of spectra's read-data registers
# beside its pins, DPL-0036). The unchanged cells within about 20 um of
# a changed cell are then released as well, and only if that fails too
# is every cell legalized (run 18 moved cells up to 328 um so).
proc legalize_changed_cells {masters} {
    set block [ord::get_db_block]
    set bin   [expr {20 * [$block getDbUnitsPerMicron]}]
    set unchanged {}
    set changed_bins [dict create]
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] ne "PLACED"} continue
        set name [$inst getName]
        if {[dict exists $masters $name] && [dict get $masters $name] eq [[$inst getMaster] getName]} {
            lappend unchanged $inst
        } else {
            lassign [$inst getLocation] x y
            dict set changed_bins [list [expr {$x / $bin}] [expr {$y / $bin}]] 1
        }
    }

    foreach release_near {0 1} {
        set locked {}
        foreach inst $unchanged {
            if {$release_near} {
                lassign [$inst getLocation] x y
                set column [expr {$x / $bin}]
                set row    [expr {$y / $bin}]
                set near 0
                foreach dx {-1 0 1} {
                    foreach dy {-1 0 1} {
                        if {[dict exists $changed_bins [list [expr {$column + $dx}] [expr {$row + $dy}]]]} {
                            set near 1
                        }
                    }
                }
                if {$near} continue
            }
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
        set legal [expr {![catch {detailed_placement} message]}]
        foreach inst $locked {
            $inst setPlacementStatus PLACED
        }
        if {$legal} {
            utl::info FLW 969 "[llength $locked] unchanged cells held in place during legalization"
            return
        }
        utl::warn FLW 972 "legalization with [llength $locked] unchanged cells held failed ($message)"
    }
    utl::warn FLW 985 "every cell legalized"
    detailed_placement
}

# Legalizes the changed cells again under placement blockages over the
# overflowing gcells and a margin round them, which moves them out; the
# blockages are removed afterwards.
proc move_changed_cells_out {masters margin} {
    set block [ord::get_db_block]
    set dbu   [$block getDbUnitsPerMicron]
    set blockages {}
    foreach cell [overflow_gcells] {
        lassign $cell excess layer x0 y0 x1 y1
        lappend blockages [odb::dbBlockage_create $block \
            [expr {round(($x0 - $margin) * $dbu)}] [expr {round(($y0 - $margin) * $dbu)}] \
            [expr {round(($x1 + $margin) * $dbu)}] [expr {round(($y1 + $margin) * $dbu)}]]
    }
    legalize_changed_cells $masters
    foreach blockage $blockages {
        odb::dbBlockage_destroy $blockage
    }
    utl::info FLW 954 "changed cells legalized again outside [llength $blockages] overflowing gcells"
}
