# ----------------------------------------------------------------
# post_grt.tcl: repair on global-route parasitics, then antennas
# ----------------------------------------------------------------

source [file join [file dirname [info script]] repair.tcl]
source [file join [file dirname [info script]] sram_diodes.tcl]

# The cells' Liberty default_max_fanout
set fanout_limit 8

estimate_parasitics -global_routing
report_slack "at global route"
report_design_rules "at global route" $fanout_limit
route_overflow "at global route"

# ================================================================
# Timing and design-rule repair
# ================================================================

# New cells stand where the resizer puts them until they are legalized,
# and their first routes can overflow a gcell for a while (run 4: 10 in
# the fft stage logic between res_window and out_buf, where setup repair
# strung 20 buf_1 in series). Congestion is allowed while the resizer
# works, because each such overflow otherwise starts the router's rip-up
# loop: it ran a detailed placement of its own, dropped clock NDRs, took
# the hold repair from 100 s to 860 s, and corrupted the edge usage under
# the NDR net out_stream.canc_clk (GRT-0229, usage 65534) or stopped on
# an overflow that it could not clear (GRT-0116).
if {$::env(GRT_REPAIR)} {
    set masters [cell_masters]
    global_route -start_incremental -allow_congestion

    timed_step "repair_design" {
        repair_design -match_cell_footprint
    }
    report_design_rules "after repair_design" $fanout_limit

    timed_step "setup repair" {
        repair_setup $::env(GRT_REPAIR_ITERATIONS) 0
    }
    report_slack "after setup repair"

    timed_step "hold repair" {
        repair_hold $::env(GRT_REPAIR_ITERATIONS) 3
    }
    report_slack "after hold repair"

    # Only the new and resized cells move: with every cell free, run 4's
    # legalization displaced 41,800 um of cells and rerouted 30,700 nets,
    # which lost 2 ns of the repaired setup.
    timed_step "legalization" {
        legalize_changed_cells $masters
    }
    timed_step "incremental route" {
        global_route -end_incremental -allow_congestion -verbose
    }

    # A gcell still over capacity gets the changed cells moved out of it
    # and the gcells round it; the router's own rip-up left such a gcell
    # in place (GRT-0116).
    for {set round 1} {$round <= 3 && [route_overflow "after legalization, round $round"] > 0} {incr round} {
        global_route -start_incremental -allow_congestion
        timed_step "cells out of overflow, round $round" {
            move_changed_cells_out $masters 7.2
        }
        global_route -end_incremental -allow_congestion -verbose
    }
    if {[route_overflow "after repair"] > 0} {
        utl::error FLW 958 "global route overflows after repair and legalization"
    }
    report_changed_cells "repair at global route" $masters

    estimate_parasitics -global_routing
    report_slack "after repair at global route"
    report_design_rules "after repair at global route" $fanout_limit
}

# ================================================================
# Antennas
# ================================================================

# SRAM input diodes
# They go in after the repair, which can put a buffer between a diode
# and its pin.
set masters [cell_masters]
global_route -start_incremental -allow_congestion
timed_step "SRAM input diodes" {
    sram_diodes "at global route"
    legalize_changed_cells $masters
    global_connect
}
global_route -end_incremental -allow_congestion -verbose
check_sram_diodes "at global route"
if {[route_overflow "after the SRAM input diodes"] > 0} {
    utl::error FLW 944 "global route overflows after the SRAM input diodes"
}
report_design_rules "after the SRAM input diodes" $fanout_limit

# Antenna repair comes last and also covers the nets that the repair
# made. Run before the repair, it took 540 s, and repair_design after it
# stopped on EST-0104 (inconsistent parasitics state). On run 4's
# database it drops the NDRs of two gated clock nets (GRT-0273), with or
# without -allow_congestion, and costs 0.6 ns of setup and 0.4 ns of
# hold, which are left to the ECO stage.
# The nets between the ports and their buffers are kept from repair
# (port_buffers.tcl), and a diode on one stopped run 11 here with
# ODB-0373, so the mark is lifted for the antenna repair alone.
set kept_nets {}
foreach net [[ord::get_db_block] getNets] {
    if {[$net isDoNotTouch] && [llength [$net getBTerms]]} { lappend kept_nets $net }
}
foreach net $kept_nets { $net setDoNotTouch 0 }
timed_step "antenna repair" {
    repair_antennas -iterations $::env(GRT_ANTENNA_ITERATIONS)
}
foreach net $kept_nets { $net setDoNotTouch 1 }

# repair_antennas routes its diode nets without -allow_congestion, so a
# route left congested here fails the next parasitics estimate (EST-0005).
if {[route_overflow "after antenna repair"] > 0} {
    utl::error FLW 959 "global route overflows after antenna repair"
}
check_placement -verbose
check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas.log
estimate_parasitics -global_routing
report_slack "after antenna repair"
