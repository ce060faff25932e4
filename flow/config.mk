# ----------------------------------------------------------------
# config.mk: ORFS settings for the sobralia block
# ----------------------------------------------------------------

PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
FLOW_DIR     := $(PROJECT_ROOT)/flow
SRAM_DIR     := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

export DESIGN_NAME     = sobralia
export DESIGN_NICKNAME = sobralia
export PLATFORM        = ihp-sg13g2

# ================================================================
# Sources and constraints
# ================================================================

# One file list serves every tool; each line is a path from the project root.
FILE_LIST ?= $(PROJECT_ROOT)/rtl/files.f

export VERILOG_FILES = $(foreach file,$(shell sed -e 's/\#.*//' $(FILE_LIST)),$(if $(filter /%,$(file)),$(file),$(PROJECT_ROOT)/$(file)))
export FUNC_SDC      = $(PROJECT_ROOT)/constraints/sobralia_func.sdc
export SHIFT_SDC     = $(PROJECT_ROOT)/constraints/sobralia_shift.sdc
export SDC_FILE      = $(FUNC_SDC)

# ================================================================
# Macros and corners
# ================================================================

SRAM_CELLS = RM_IHPSG13_1P_256x32_c2_bm_bist \
             RM_IHPSG13_1P_256x64_c2_bm_bist \
             RM_IHPSG13_2P_256x32_c2_bm_bist

# The SRAM fast view is characterized at -55 C, the cells' at -40 C.
export ADDITIONAL_LEFS      = $(foreach cell,$(SRAM_CELLS),$(SRAM_DIR)/lef/$(cell).lef)
export ADDITIONAL_GDS       = $(foreach cell,$(SRAM_CELLS),$(SRAM_DIR)/gds/$(cell).gds)
export ADDITIONAL_SLOW_LIBS = $(foreach cell,$(SRAM_CELLS),$(SRAM_DIR)/lib/$(cell)_slow_1p08V_125C.lib)
export ADDITIONAL_FAST_LIBS = $(foreach cell,$(SRAM_CELLS),$(SRAM_DIR)/lib/$(cell)_fast_1p32V_m55C.lib)
export ADDITIONAL_TYP_LIBS  = $(foreach cell,$(SRAM_CELLS),$(SRAM_DIR)/lib/$(cell)_typ_1p20V_25C.lib)
export ADDITIONAL_LIBS      = $(ADDITIONAL_SLOW_LIBS)
export CORNERS              = slow fast

# Synthesis maps against the slow corner, where setup is signed off.
export LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(ADDITIONAL_SLOW_LIBS)

# ================================================================
# Synthesis
# ================================================================

# On this kit ABC's area script gives faster logic than its default one.
export SYNTH_HDL_FRONTEND     = slang
export ABC_AREA               = 1
export ABC_CLOCK_PERIOD_IN_PS = 7272
export SYNTH_MEMORY_MAX_BITS  = 8192

# Carry chains map to Brent-Kung prefix networks, which flow/carry_map.tcl
# maps in an ABC pass of their own so that they keep their depth. Synth's
# own generic ABC pass is left out (-noabc), since it turns the networks
# into ripple chains first; carry_map.tcl runs it on the other logic.
export SYNTH_SCRIPT          = $(FLOW_DIR)/synth.tcl
export SYNTH_ARGS            = -noabc
export SYNTH_OPERATIONS_ARGS = -extra-map $(FLOW_DIR)/lcu_brent_kung.v
export CARRY_ABC_SCRIPT      = $(FLOW_DIR)/abc_carry.script
export SYNTH_CONTROL_UNITS   = lane_rx comma_align dec8b10b ring_node regfile link_align ebuf_read \
                               hop_seq loop_seq out_stream sample_capture delay_sram delay_flops fft_engine

# ================================================================
# Floorplan
# ================================================================

# The outline was fixed at RTL freeze from the synthesized area at 53%
# starting utilization and an aspect of 1.2 (width over height), and is
# no longer derived from each synthesis. The floorplan check holds each
# synthesis to it within OUTLINE_UTILIZATION_SPREAD points. The spread
# was 1.0 until the link-stop, fresh-window, release and lane disparity
# mends after freeze took the synthesized cells from 1,328,324 to
# 1,335,101 um2 (54.10% at the start, 52.9% at freeze); the outline is
# kept, and the check allows 1.5 points.
export DIE_AREA                   = 0 0 2153.76 1803.06
export CORE_AREA                  = 10.08 11.34 2143.68 1791.72
export OUTLINE_UTILIZATION        = 53
export OUTLINE_UTILIZATION_SPREAD = 1.5
export CORE_ASPECT_WIDTH          = 1.2

export REMOVE_ABC_BUFFERS  = 1
export PRE_FLOORPLAN_TCL   = $(FLOW_DIR)/setup.tcl
export POST_FLOORPLAN_TCL  = $(FLOW_DIR)/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/floorplan.tcl
export MACRO_PLACE_HALO    = 40 40
export MAKE_TRACKS         = $(FLOW_DIR)/make_tracks.tcl
export FASTROUTE_TCL       = $(FLOW_DIR)/fastroute.tcl
export PDN_TCL             = $(FLOW_DIR)/pdn.tcl
export MIN_ROUTING_LAYER   = Metal2

# Every stage estimates wires with the layer values of layer_rc.tcl.
export LAYER_PARASITICS_FILE = $(FLOW_DIR)/layer_rc.tcl
export MAX_ROUTING_LAYER   = Metal5

# ================================================================
# Placement
# ================================================================

# Global placement weights the nets of failing paths; timing is repaired
# once the cells are legal.
export PLACE_DENSITY           = 0.62
export GPL_TIMING_DRIVEN       = 1
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_DIR)/gpl_prepare.tcl
export POST_GLOBAL_PLACE_TCL   = $(FLOW_DIR)/post_gpl.tcl

# Ports are buffered once the placement is legal (port_buffers.tcl). A
# buffer that global placement adds to a lane input belongs to no lane
# region, so it is kept out of the lane band, and the placer's own repair
# stopped on one such net (RSZ-2008, wire step options empty).
export DONT_BUFFER_PORTS       = 1
export POST_DETAIL_PLACE_TCL   = $(FLOW_DIR)/place_repair.tcl
export SETUP_SLACK_MARGIN      = 0.05
export HOLD_SLACK_MARGIN       = 0.05
export TNS_END_PERCENT         = 100
export PLACE_TNS_END_PERCENT   = 100
export PLACE_SETUP_SLACK_MARGIN = 0.05
export PLACE_REPAIR_ITERATIONS = 600
# The SRAM clock pins lead their registers by SRAM_CLOCK_LEAD after the
# tree, so the SRAM inputs' hold is repaired at placement with more.
export PLACE_HOLD_MARGIN       = 0.1

# Each later repair works the worst endpoints first and stops after a
# fixed number of them (repair.tcl); runs of REBUFFER_RUN_LIMIT or more
# rebuffer cells are taken out again.
export REBUFFER_RUN_LIMIT      = 4

# ================================================================
# Reports
# ================================================================

# The stages write reports of their own (report_place.tcl and
# report_clocks.tcl); the flow's metrics reports take minutes a stage
# at this size.
export SKIP_REPORT_METRICS = 1

# ================================================================
# Later stages
# ================================================================

# The settings of the clock tree, routing and ECO stages are kept in
# files of their own, so that a change there reruns only those stages.
include $(FLOW_DIR)/clock.mk
include $(FLOW_DIR)/route.mk
include $(FLOW_DIR)/eco.mk
