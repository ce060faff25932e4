# ----------------------------------------------------------------
# place_repair.tcl: setup repair on the legal placement
# ----------------------------------------------------------------

# Hold waits for the clock tree; only setup is repaired here, with the
# same two passes as after the tree (repair.tcl).
set flow_dir [file dirname [info script]]
source $flow_dir/repair.tcl

# The detailed-placement stage reads the platform's wire values again
# after loading the design; the project's are put back.
source $::env(LAYER_PARASITICS_FILE)

# A buffer beside every signal port, before the repair sees the ports
source $flow_dir/port_buffers.tcl

estimate_parasitics -placement
report_slack "before placement repair"
# The detailed-placement stage does not see the later stages' repair
# settings, so this stage's own are copied in.
set ::env(TNS_END_PERCENT)    $::env(PLACE_TNS_END_PERCENT)
set ::env(SETUP_SLACK_MARGIN) $::env(PLACE_SETUP_SLACK_MARGIN)
repair_setup $::env(PLACE_REPAIR_ITERATIONS)

detailed_placement
optimize_mirroring
utl::info FLW 931 "placement violations after repair: [check_placement -verbose]"
estimate_parasitics -placement
report_slack "after placement repair"
