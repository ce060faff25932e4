# ----------------------------------------------------------------
# route.mk: ORFS settings of routing and finishing
# ----------------------------------------------------------------

# ================================================================
# Routing
# ================================================================

# ORFS's own repair and antenna steps at global route are replaced by
# post_grt.tcl, which repairs only when the slack calls for it and then
# protects the antennas of the repaired nets too.
export SKIP_INCREMENTAL_REPAIR      = 1
export MAX_REPAIR_ANTENNAS_ITER_GRT =
export POST_GLOBAL_ROUTE_TCL        = $(FLOW_DIR)/post_grt.tcl
export GRT_REPAIR_ITERATIONS       ?= 150

# The incremental route after a repair here stopped the stage twice on
# the full design (GRT-0116, then EST-0005 with -allow_congestion), so
# repair waits for the routed database (eco.tcl).
export GRT_REPAIR                   = 0
export GRT_ANTENNA_ITERATIONS       = 5
export MAX_REPAIR_ANTENNAS_ITER_DRT = 5

# ================================================================
# Finish
# ================================================================

# Decap cells break Metal1 rules once routed, so fill is fill alone.
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2
