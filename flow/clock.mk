# ----------------------------------------------------------------
# clock.mk: ORFS settings of the clock tree stage
# ----------------------------------------------------------------

# ================================================================
# Clock tree
# ================================================================

# cts.tcl builds the core_clk trunk and then sets CTS_ARGS, which
# repeats these values as flags. The cells' fanout limit of 8 binds the
# tree too, so clusters hold at most 8 sinks. Buffers 400 um apart keep
# the core tree within its insertion delay.
#
# Each level's buffer is named. Left to choose, the tree builder makes
# every buffer a buf_16, and the clock cells then fill the rows beside
# dense registers (the dH dividers') so far that legalization moves the
# clock gate copies away from their registers. A buf_8 drives a cluster
# of 8 sinks within 50 um, and a buf_2 is enough ahead of a leaf driver.
export PRE_CTS_TCL            = $(FLOW_DIR)/cts.tcl
export POST_CTS_TCL           = $(FLOW_DIR)/post_cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export CLOCK_TRUNK_BUFFER     = sg13g2_buf_16
export CLOCK_TRUNK_PITCH      = 700
export CTS_CLUSTER_SIZE       = 8
export CTS_CLUSTER_DIAMETER   = 50
export CTS_BUF_DISTANCE       = 400
export CTS_ROOT_BUFFER        = sg13g2_buf_16
export CTS_TREE_BUFFER        = sg13g2_buf_16
export CTS_SINK_BUFFER        = sg13g2_buf_8
export CTS_EXTRA_ARGS        ?=
export CLOCK_LEAF_SPAN        = 120
export CLOCK_BRANCH_GAP       = 300
export CLOCK_GATE_FANOUT      = 4
export CLOCK_GATE_SPAN        = 40
export CLOCK_BALANCE_WINDOW   = 0.25
export CLOCK_BALANCE_ROUNDS   = 3
export CLOCK_BALANCE_BUFFER   = sg13g2_buf_2
export SRAM_CLOCK_LEAD        = 0.05
export SRAM_CLOCK_REACH       = 400
export CTS_REPAIR_ITERATIONS ?= 600
