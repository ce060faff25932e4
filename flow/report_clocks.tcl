# ----------------------------------------------------------------
# report_clocks.tcl: clock trees, slack and worst paths of a stage
# ----------------------------------------------------------------

# One corner is loaded per session (make passes CORNERS), because
# several corners in one session mix their clock latencies.
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(CLOCK_REPORT_ODB) $::env(CLOCK_REPORT_SDC)

if {[env_var_exists_and_non_empty CLOCK_REPORT_SPEF]} {
    read_spef $::env(CLOCK_REPORT_SPEF)
} elseif {[grt::have_routes]} {
    estimate_parasitics -global_routing
} else {
    # Clock nets above the leaves route on Metal4 and Metal5, as the
    # tree was sized (cts.tcl).
    set_wire_rc -clock -layers {Metal4 Metal5}
    estimate_parasitics -placement
}
set_propagated_clock [all_clocks]

set corner [lindex $::env(CORNERS) 0]
set block  [ord::get_db_block]
set out    [open $::env(CLOCK_REPORT) w]

# Targets at the slow corner
set limits {
    core_clk  {2.7 0.6}
    lane_clk0 {2.7 0.5}
    lane_clk1 {2.7 0.5}
    lane_clk2 {2.7 0.5}
    lane_clk3 {2.7 0.5}
}

# Latest arrival of the rising clock edge at a pin, in ns
proc arrival {pin} {
    set time [get_property $pin arrival_max_rise]
    if {![string is double -strict $time]} { return "" }
    return $time
}

proc stats {values} {
    set sorted [lsort -real $values]
    set mean   [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    return [list [lindex $sorted 0] $mean [lindex $sorted end]]
}

# ================================================================
# Sinks by clock
# ================================================================

# Registers are the flip-flops that a clock reaches; clock gates are
# tree nodes, not sinks. Macro clock pins count as sinks of their own.
set registers [dict create]
foreach pin [get_pins -hierarchical */CLK] {
    set cell [get_cells -of_objects $pin]
    if {[string match *lgcp* [get_property [get_lib_cells -of_objects $cell] name]]} continue
    foreach clock [get_property $pin clocks] {
        dict lappend registers [get_property $clock name] $pin
    }
}
set macros [dict create]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
        if {![string match *_CLK [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} continue
        set pin [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
        foreach clock [get_property $pin clocks] {
            dict lappend macros [get_property $clock name] $pin
        }
    }
}

# ================================================================
# Insertion delay and skew
# ================================================================

puts $out "clock trees at $corner, latest arrival of the rising edge and largest register clock-pin slew, in ns"
puts $out [format "%-10s %6s %6s %8s %8s %8s %8s %8s %8s %8s  %s" clock regs macros reg_min reg_mean reg_max \
    insertion skew sram_lead max_slew verdict]
set failed 0
foreach clock [lsort [dict keys $registers]] {
    set times {}
    set slew  0.0
    foreach pin [dict get $registers $clock] {
        set time [arrival $pin]
        if {$time ne ""} { lappend times $time }
        set pin_slew [get_property $pin slew_max_rise]
        if {[string is double -strict $pin_slew]} { set slew [expr {max($slew, $pin_slew)}] }
    }
    lassign [stats $times] reg_min reg_mean reg_max
    set all $times
    set leads {}
    if {[dict exists $macros $clock]} {
        foreach pin [dict get $macros $clock] {
            set time [arrival $pin]
            if {$time eq ""} continue
            lappend all $time
            lappend leads [expr {$reg_mean - $time}]
        }
    }
    lassign [stats $all] all_min all_mean all_max
    set skew [expr {$all_max - $all_min}]
    set lead [expr {[llength $leads] ? [format %.3f [tcl::mathfunc::max {*}$leads]] : "-"}]

    set verdict ""
    if {[dict exists $limits $clock] && $corner eq "slow"} {
        lassign [dict get $limits $clock] insertion_limit skew_limit
        set verdict [expr {$all_max <= $insertion_limit && $skew <= $skew_limit ? "meets" : "misses"}]
        append verdict [format " %.1f/%.1f" $insertion_limit $skew_limit]
        if {[string match miss* $verdict]} { incr failed }
    }
    puts $out [format "%-10s %6d %6d %8.3f %8.3f %8.3f %8.3f %8.3f %8s %8.3f  %s" $clock [llength $times] \
        [expr {[llength $all] - [llength $times]}] $reg_min $reg_mean $reg_max $all_max $skew $lead $slew $verdict]
}

# ================================================================
# SRAM clock pins against their registers
# ================================================================

# Lead is the mean register arrival minus the pin's arrival, so a
# positive lead is a macro clocked ahead of the registers.
puts $out "\nSRAM clock pins"
puts $out [format "%-22s %8s %8s" pin arrival lead]
dict for {clock pins} $macros {
    set times {}
    foreach pin [dict get $registers $clock] {
        set time [arrival $pin]
        if {$time ne ""} { lappend times $time }
    }
    set reg_mean [lindex [stats $times] 1]
    foreach pin $pins {
        set time [arrival $pin]
        puts $out [format "%-22s %8.3f %8.3f" [get_full_name $pin] $time [expr {$reg_mean - $time}]]
    }
}

# ================================================================
# Clock gates
# ================================================================

# Every gate with the registers that its output reaches through clock
# buffers, their bounding box, and the arrivals at the gate and at its
# registers. The latest gated branches set the tree's balancing.
proc gate_registers {net} {
    set registers {}
    set nets [list $net]
    while {[llength $nets]} {
        set nets [lassign $nets net]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[regexp {^sg13g2_(buf|inv|dlygate)} $master]} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend nets [$output getNet] }
                }
            } elseif {[[$iterm getMTerm] getName] eq "CLK"} {
                lappend registers $iterm
            }
        }
    }
    return $registers
}

puts $out "\nclock gates, latest gated register first (arrivals in ns, box in um)"
puts $out [format "%-52s %5s %7s %7s %7s %7s %7s" gate regs width height gate_clk reg_mean reg_max]
set gate_rows {}
foreach inst [$block getInsts] {
    if {![string match *lgcp* [[$inst getMaster] getName]]} continue
    set output [$inst findITerm GCLK]
    if {[$output getNet] eq "NULL"} continue
    set xs {}
    set ys {}
    set times {}
    foreach iterm [gate_registers [$output getNet]] {
        lassign [$iterm getAvgXY] found x y
        lappend xs [expr {double($x) / [$block getDbUnitsPerMicron]}]
        lappend ys [expr {double($y) / [$block getDbUnitsPerMicron]}]
        set time [arrival [get_pins [[$iterm getInst] getName]/CLK]]
        if {$time ne ""} { lappend times $time }
    }
    if {![llength $times]} continue
    lassign [stats $times] reg_min reg_mean reg_max
    set gate_clk [arrival [get_pins [$inst getName]/CLK]]
    if {$gate_clk eq ""} { set gate_clk -1 }
    lappend gate_rows [list [$inst getName] [llength $xs] \
        [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}] \
        [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}] $gate_clk $reg_mean $reg_max]
}
foreach row [lsort -real -decreasing -index 6 $gate_rows] {
    puts $out [format "%-52s %5d %7.1f %7.1f %7.3f %7.3f %7.3f" {*}$row]
}

# ================================================================
# Slack
# ================================================================

puts $out "\nslack at $corner"
puts $out [format "setup WNS %.3f ns, TNS %.3f ns" [sta::time_sta_ui [sta::worst_slack_cmd max]] \
    [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
puts $out [format "hold  WNS %.3f ns, TNS %.3f ns" [sta::time_sta_ui [sta::worst_slack_cmd min]] \
    [sta::time_sta_ui [sta::total_negative_slack_cmd min]]]
# The timer's own fanout count crashes on this design, so nets with
# more than 8 loads are counted from the database.
set fanout_nets 0
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    set loads 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} { incr loads }
    }
    if {$loads > 8} { incr fanout_nets }
}
puts $out [format "max slew %d, max capacitance %d violations, %d nets over a fanout of 8" \
    [sta::max_slew_violation_count] [sta::max_capacitance_violation_count] $fanout_nets]

# ================================================================
# Worst paths
# ================================================================

# Setup paths matter at the slow corner and hold paths at the fast one.
set delay [expr {$corner eq "fast" ? "min" : "max"}]
with_output_to_variable paths {
    report_checks -path_delay $delay -group_path_count 3 -endpoint_path_count 1 -fields {slew cap fanout} -digits 3
}
puts $out "\n$paths"
close $out

if {$failed} {
    utl::warn FLW 941 "$failed clock trees miss their insertion or skew target at $corner"
}
