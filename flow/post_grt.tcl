# ----------------------------------------------------------------
# post_grt.tcl: repair on global-route parasitics, then antennas
# ----------------------------------------------------------------

source [file join [file dirname [info script]] repair.tcl]

# The cells' Liberty default_max_fanout
set fanout_limit 8

estimate_parasitics -global_routing
report_slack "at global route"
report_design_rules "at global route" $fanout_limit
route_overflow "at global route"

# ================================================================
# Timing and design-rule repair
# ================================================================

# New cells stand where the resizer puts them until detailed placement
# legalizes them, and their first routes can overflow a gcell for a
# while (run 4: up to 10 in the dead-end channel between res_window and
# out_buf). Congestion is allowed while the resizer works, because each
# such overflow otherwise starts the router's rip-up loop. That loop
# ran its own detailed placement, dropped clock NDRs, and took the hold
# repair from 100 s to 860 s; it also corrupted the edge usage under
# the NDR net out_stream.canc_clk (GRT-0229, usage 65534) or left the
# route congested (GRT-0116). Overflow is judged once cells are legal.
if {$::env(GRT_REPAIR)} {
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

    timed_step "detailed placement" {
        detailed_placement
    }
    utl::info FLW 956 "placement violations after repair: [check_placement -verbose]"

    timed_step "incremental route" {
        global_route -end_incremental -allow_congestion -verbose \
            -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair.rpt
    }
    if {[route_overflow "after repair"] > 0} {
        utl::error FLW 958 "global route overflows after repair and legalization"
    }

    estimate_parasitics -global_routing
    report_slack "after repair at global route"
    report_design_rules "after repair at global route" $fanout_limit
}

# ================================================================
# Antennas
# ================================================================

timed_step "antenna repair" {
    repair_antennas -iterations $::env(GRT_ANTENNA_ITERATIONS)
}
check_placement -verbose
check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas.log

# repair_antennas routes its diode nets without -allow_congestion, so a
# route left congested here fails the next parasitics estimate (EST-0005).
if {[route_overflow "after antenna repair"] > 0} {
    utl::error FLW 959 "global route overflows after antenna repair"
}
estimate_parasitics -global_routing
report_slack "after antenna repair"
