# ----------------------------------------------------------------
# route.mk: ORFS settings of routing and finishing
# ----------------------------------------------------------------

# ================================================================
# Routing
# ================================================================

# ORFS's own repair and antenna steps at global route are replaced by
# post_grt.tcl, which repairs whenever GRT_REPAIR is 1 and then protects
# the antennas of the repaired nets too.
export SKIP_INCREMENTAL_REPAIR      = 1
export MAX_REPAIR_ANTENNAS_ITER_GRT =
export PRE_GLOBAL_ROUTE_TCL         = $(FLOW_DIR)/pre_grt.tcl
export POST_GLOBAL_ROUTE_TCL        = $(FLOW_DIR)/post_grt.tcl
export GRT_REPAIR_ITERATIONS       ?= 400

# Repair at global route sees the detours round the macros that the
# placement estimate cannot, so it runs here, with an iteration limit.
export GRT_REPAIR                   = 1
export GRT_ANTENNA_ITERATIONS       = 5
export MAX_REPAIR_ANTENNAS_ITER_DRT = 5

# ================================================================
# Finish
# ================================================================

# Decap cells break Metal1 rules once routed, so fill is fill alone.
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2
