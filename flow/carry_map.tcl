# ----------------------------------------------------------------
# carry_map.tcl: cell mapping with prefix carries kept whole
# ----------------------------------------------------------------

# ABC's area script recovers area on every path up to the longest one in
# the netlist, and its choice computation offers the ripple form of each
# prefix carry, so datapath adders came out as ripple chains of up to 30
# gates. The carry networks are therefore mapped first, in an ABC pass
# without choices, which keeps the Brent-Kung structure; the control
# units' counters and compares are left to the area script.
proc map_cells {args} {
    set script [lsearch -exact $args -script]
    set cell_args [lreplace $args $script [expr {$script + 1}]]

    # Carry networks of the datapath
    yosys select -set carry_nets a:src=*/lcu_brent_kung.v:* t:\$_*_ %i
    set control {}
    foreach unit $::env(SYNTH_CONTROL_UNITS) {
        lappend control a:src=*/$unit.sv:*
    }
    set unions [lrepeat [expr {[llength $control] - 1}] %u]
    yosys select -set carry @carry_nets {*}$control {*}$unions %d

    # Other logic gets the generic pass that synth leaves out with -noabc.
    yosys select -set other t:\$_*_ @carry %d
    yosys abc @other
    yosys opt -fast

    yosys abc -script $::env(CARRY_ABC_SCRIPT) {*}$cell_args @carry
    yosys abc {*}$args
}
