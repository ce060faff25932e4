# ----------------------------------------------------------------
# post_grt.tcl: repair on global-route parasitics, then antennas
# ----------------------------------------------------------------

source [file join [file dirname [info script]] repair.tcl]

# Legalize the repaired cells and route again only the nets that the
# legalizer moved, as the stock flow does.
proc legalize_and_reroute {report} {
    global_route -start_incremental
    detailed_placement
    global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/$report
}

# ================================================================
# Timing repair
# ================================================================

# The resizer reroutes the nets that it changes itself while the
# parasitics come from global routing. Opening an incremental route
# around the repair as well stopped run 4 twice (GRT-0116, EST-0005),
# so only the legalization after each repair is routed incrementally.
estimate_parasitics -global_routing
report_slack "at global route"

if {$::env(GRT_REPAIR)} {
    repair_design -match_cell_footprint
    legalize_and_reroute congestion_post_repair_design.rpt
    estimate_parasitics -global_routing
    report_slack "after design repair at global route"

    repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -repair_tns $::env(TNS_END_PERCENT) \
        -max_iterations $::env(GRT_REPAIR_ITERATIONS) -match_cell_footprint -verbose
    repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -max_iterations $::env(GRT_REPAIR_ITERATIONS) \
        -match_cell_footprint -verbose
    legalize_and_reroute congestion_post_repair_timing.rpt
    estimate_parasitics -global_routing
    report_slack "after timing repair at global route"
}

# ================================================================
# Antennas
# ================================================================

repair_antennas -iterations $::env(GRT_ANTENNA_ITERATIONS)
check_placement -verbose
check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas.log
estimate_parasitics -global_routing
report_slack "after antenna repair"
