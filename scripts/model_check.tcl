# ----------------------------------------------------------------
# model_check.tcl: port slack of the block or of its model
# ----------------------------------------------------------------

# Design
foreach lib $::env(CHECK_LIBS) { read_liberty $lib }
if {$::env(CHECK_SIDE) eq "block"} {
    read_db $::env(CHECK_ODB)
    read_spef $::env(CHECK_SPEF)
    sta::with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
    set bare 0
    foreach name [lrange [split $annotation \n] 1 end] {
        set name [string trim $name]
        set pin [get_pins -quiet $name]
        if {$pin eq ""} { set pin [get_ports -quiet $name] }
        if {$pin eq ""} continue
        set net [get_nets -quiet -of_objects $pin]
        if {$net eq "" || $net eq "NULL"} continue
        incr bare [llength [get_pins -quiet -of_objects $net -filter "direction==input"]]
        incr bare [llength [get_ports -quiet -of_objects $net -filter "direction==output"]]
    }
    if {$bare} {
        puts "FAIL $bare loads without parasitics"
        exit 1
    }
} else {
    read_lef $::env(CHECK_TECH_LEF)
    read_lef $::env(CHECK_CELL_LEF)
    read_lef $::env(CHECK_LEF)
    read_liberty $::env(CHECK_MODEL)
    read_verilog $::env(CHECK_WRAPPER)
    link_design sobralia_top
}

# Clocks and case values of the mode, ports against their clocks
source $::env(CHECK_CONSTRAINTS)
set_propagated_clock [all_clocks]

# Slack of every port
# With zero port delays, no uncertainty and no derates, the setup
# slack is the period less the port's setup time or clock-to-output
# delay, and the hold slack the negative hold time or the earliest
# clock-to-output delay.
proc figure {value} {
    if {![string is double -strict $value] || abs($value) > 1e6} { return none }
    return [format %.4f $value]
}

set out [open $::env(CHECK_OUT) w]
set ports [open $::env(CHECK_PORTS)]
while {[gets $ports line] >= 0} {
    lassign $line name clock
    set port [get_ports $name]
    set period [get_property [get_clocks $clock] period]
    puts $out "$name $period [figure [get_property $port slack_max]] [figure [get_property $port slack_min]]"
}
close $ports
close $out
