# ----------------------------------------------------------------
# clock_dump.tcl: core clock tree of a database for a picture
# ----------------------------------------------------------------

read_db $::env(DUMP_ODB)
set block [ord::get_db_block]
set out   [open $::env(DUMP_TXT) w]

# The trunk buffers of cts.tcl and every buffer that the tree builder,
# the tree trim and the balancing add, by their instance names
set tree_buffer {^(core_clk_buffer|clkbuf|clkleaf|clkbranch|clkfan|clkbal|delaybuf)_}

proc pin_point {iterm} {
    lassign [$iterm getAvgXY] found x y
    if {$found} { return [list $x $y] }
    set box [[$iterm getInst] getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return NULL
}

proc output_of {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return NULL
}

# ================================================================
# Outline and macros
# ================================================================

set die [$block getDieArea]
puts $out "die [$die xMin] [$die yMin] [$die xMax] [$die yMax] [$block getDbUnitsPerMicron]"
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    puts $out "macro [lindex [split [$inst getName] .] 0] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}

# ================================================================
# Trunk
# ================================================================

# From the port along the trunk buffers to the tap, as the pin and
# buffer points in order
set port [$block findBTerm core_clk]
if {$port eq "NULL"} {
    puts stderr "clock_dump: no core_clk port"
    exit 1
}
lassign [$port getFirstPinLocation] found x y
set trunk [list $x $y]
set net [$port getNet]
while {[$net getName] ne "core_clk_tap"} {
    set next NULL
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [string match core_clk_buffer_* [[$iterm getInst] getName]]} { set next $iterm }
    }
    if {$next eq "NULL"} {
        puts stderr "clock_dump: the trunk stops at net [$net getName] before core_clk_tap"
        exit 1
    }
    lappend trunk {*}[pin_point $next]
    set net [[[$next getInst] findITerm X] getNet]
}
puts $out "trunk $trunk"

# ================================================================
# Tree
# ================================================================

# Nets level by level from the tap, depth 0. Every load that is not a
# tree buffer is a sink: a register, a clock gate, an SRAM clock pin or
# a dummy load of the tree builder (clkload).
set level   [list $net]
set depth   0
set sinks   [dict create registers 0 gates 0 sram_pins 0 dummy_loads 0 other 0]
while {[llength $level]} {
    set next_level {}
    set buffers 0
    foreach net $level {
        set driver [driver_of $net]
        if {$driver eq "NULL"} continue
        lassign [pin_point $driver] x0 y0
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            lassign [pin_point $iterm] x1 y1
            puts $out "wire $depth $x0 $y0 $x1 $y1"
            set inst   [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[regexp $tree_buffer [$inst getName]] && ![string match core_clk_buffer_* [$inst getName]]} {
                set output [output_of $inst]
                if {$output ne "NULL" && [$output getNet] ne "NULL"} {
                    lappend next_level [$output getNet]
                    incr buffers
                }
                continue
            }
            if {[string match *lgcp* $master]} {
                puts $out "gate $x1 $y1"
                dict incr sinks gates
            } elseif {[[$inst getMaster] isBlock]} {
                dict incr sinks sram_pins
            } elseif {[string match clkload* [$inst getName]]} {
                dict incr sinks dummy_loads
            } elseif {[string match *df* $master]} {
                dict incr sinks registers
            } else {
                dict incr sinks other
            }
        }
    }
    puts "clock_dump: depth $depth, [llength $level] nets, $buffers buffers below"
    set level $next_level
    incr depth
}
close $out
puts "clock_dump: sinks [string map {_ { }} $sinks]"
