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

# SRAM inputs without a driver or diode within SRAM_DIODE_REACH (um) of
# the pin get one SRAM_DIODE_CELL each (sram_diodes.tcl), at global
# route and again after the ECO's repairs. The reach is the 40 um halo
# and 40 um along the macro's edge; SRAM_DIODE_HALO is the macros' halo
# (floorplan.tcl). Legalization can move a diode up to
# SRAM_DIODE_LEGAL_REACH from its pin. SRAM_DIODE_FANOUT is the cells'
# default_max_fanout.
export SRAM_DIODE_CELL              = sg13g2_antennanp
export SRAM_DIODE_HALO              = 40
export SRAM_DIODE_REACH             = 80
export SRAM_DIODE_LEGAL_REACH       = 250
export SRAM_DIODE_FANOUT            = 8

# ================================================================
# Finish
# ================================================================

# Decap cells break Metal1 rules once routed, so fill is fill alone.
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2
