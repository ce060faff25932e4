# ----------------------------------------------------------------
# eco.mk: settings of the ECO stage
# ----------------------------------------------------------------

# ================================================================
# ECO
# ================================================================

# eco.tcl repairs the routed database; hold endpoints left after
# repair_timing get one delay cell each, up to ECO_HOLD_CELLS.
export ECO_REPAIR_ITERATIONS ?= 600
export ECO_HOLD_CELL          = sg13g2_dlygate4sd3_1
export ECO_HOLD_CELLS         = 200
