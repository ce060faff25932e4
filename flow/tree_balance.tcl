# ----------------------------------------------------------------
# tree_balance.tcl: core clock skew balanced at the leaves
# ----------------------------------------------------------------

# A gated register sits one gate below the tree's leaves and an ungated
# one directly on them, and the far corners of the core are reached
# through longer branches, so the leaves that arrive early are delayed
# here: each leaf net whose latest register is more than
# CLOCK_BALANCE_WINDOW ahead of the latest leaves (the 99th percentile
# of the leaf nets' latest registers) gets one buffer in front of its
# driver, beside it, in rounds, up to CLOCK_BALANCE_ROUNDS buffers in
# series. A buffer there drives one input over a short wire and adds
# the same delay everywhere; one in front of the registers added up to
# 0.9 ns on heavy leaves and widened the skew.
# Nothing above the leaves changes, so the insertion delay stays that of
# the latest branch.
set block  [ord::get_db_block]
set dbu    [$block getDbUnitsPerMicron]
set window $::env(CLOCK_BALANCE_WINDOW)
set rounds $::env(CLOCK_BALANCE_ROUNDS)
set cell   $::env(CLOCK_BALANCE_BUFFER)

proc clock_arrival {pin} {
    set time [get_property $pin arrival_max_rise]
    return [expr {[string is double -strict $time] ? $time : ""}]
}

# Leaf nets of the core tree with the latest register arrival behind
# each. A register behind a gate counts for the net that clocks the gate.
proc leaf_arrivals {block} {
    set leaves [dict create]
    foreach pin [get_pins -hierarchical */CLK] {
        set inst [get_cells -of_objects $pin]
        if {[string match *lgcp* [get_property [get_lib_cells -of_objects $inst] name]]} continue
        if {[lsearch -exact [get_property [get_property $pin clocks] name] core_clk] < 0} continue
        set time [clock_arrival $pin]
        if {$time eq ""} continue
        set net [[sta::sta_to_db_pin $pin] getNet]
        if {$net eq "NULL" || [$net getFirstOutput] eq "NULL"} continue
        set driver [[$net getFirstOutput] getInst]
        if {[string match *lgcp* [[$driver getMaster] getName]]} {
            set net [[$driver findITerm CLK] getNet]
            if {$net eq "NULL" || [$net getFirstOutput] eq "NULL"} continue
            set driver [[$net getFirstOutput] getInst]
        }
        if {![regexp {^(clkbuf|clkleaf|clkfan|clkbal)_} [$driver getName]]} continue
        set name [$net getName]
        if {![dict exists $leaves $name] || [dict get $leaves $name] < $time} {
            dict set leaves $name $time
        }
    }
    return $leaves
}

set added 0
for {set round 1} {$round <= $rounds} {incr round} {
    estimate_parasitics -placement
    set leaves [leaf_arrivals $block]
    set sorted [lsort -real [dict values $leaves]]
    set latest [lindex $sorted [expr {int(0.99 * ([llength $sorted] - 1))}]]
    set early  {}
    dict for {name time} $leaves {
        if {$time < $latest - $window} { lappend early $name }
    }
    utl::info FLW 987 [format "tree balance round %d: latest leaves %.3f ns, %d of %d leaf nets earlier than %.3f ns" \
        $round $latest [llength $early] [dict size $leaves] [expr {$latest - $window}]]
    if {![llength $early]} break

    foreach name $early {
        set driver [[[$block findNet $name] getFirstOutput] getInst]
        set input  [$driver findITerm A]
        lassign [$driver getLocation] x y
        set buffer "clkbal_$added"
        insert_buffer -buffer_cell $cell -load_pins [list [sta::find_pin "[$driver getName]/A"]] \
            -buffer_name $buffer -net_name ${buffer}_net \
            -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
        # insert_buffer may append a number to the names that it is given.
        set inst [$block findInst $buffer]
        if {$inst ne "NULL"} { [[$inst findITerm X] getNet] setSigType CLOCK }
        incr added
    }
}
utl::info FLW 988 "tree balance: $added buffers added at the leaves"
