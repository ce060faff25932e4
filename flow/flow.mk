# ----------------------------------------------------------------
# flow.mk: synthesis to GDS, hand-off views and flow checks
# ----------------------------------------------------------------

FLOW_ROOT    := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
FLOW_SCRIPTS := $(FLOW_ROOT)/flow
FLOW_WORK    ?= $(FLOW_ROOT)/build/flow
FLOW_CORES   ?= 8
FILE_LIST    ?= $(FLOW_ROOT)/rtl/files.f

FLOW_RESULTS := $(FLOW_WORK)/results/ihp-sg13g2/sobralia/base
FLOW_REPORTS := $(FLOW_WORK)/reports/ihp-sg13g2/sobralia/base
FLOW_STAMPS  := $(FLOW_WORK)/stamps
ECO_RESULTS  := $(FLOW_WORK)/results/ihp-sg13g2/sobralia/eco
ECO_REPORTS  := $(FLOW_WORK)/reports/ihp-sg13g2/sobralia/eco
VIEWS_DIR    := $(FLOW_WORK)/views
EARLY_ODB    ?= $(FLOW_RESULTS)/3_3_place_gp.odb
CHECK_ODB    ?= $(FLOW_RESULTS)/3_3_place_gp.odb

ORFS  = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
        DESIGN_CONFIG=$(FLOW_SCRIPTS)/config.mk WORK_HOME=$(FLOW_WORK) \
        FILE_LIST=$(FILE_LIST) NUM_CORES=$(FLOW_CORES)
STAGE = $(FLOW_SCRIPTS)/stage.sh

# Each stage runs the one before it first, which returns at once when its
# inputs are unchanged. FLOW_CHAIN=0 runs a stage on the results already
# in FLOW_WORK, for instance results copied from another work folder.
FLOW_CHAIN ?= 1
after       = $(if $(filter 1,$(FLOW_CHAIN)),$(1))

RTL_FILES = $(foreach file,$(shell sed -e 's/\#.*//' $(FILE_LIST)),$(if $(filter /%,$(file)),$(file),$(FLOW_ROOT)/$(file)))

# ================================================================
# Stage inputs
# ================================================================

# Each stage hashes the database and constraints that it reads, and
# the scripts and settings that drive it.
YOSYS_INPUTS     = $(FILE_LIST) $(RTL_FILES) $(FLOW_SCRIPTS)/config.mk $(addprefix $(FLOW_SCRIPTS)/,synth.tcl carry_map.tcl \
                   abc_carry.script lcu_brent_kung.v)
SYNTH_INPUTS     = $(FLOW_RESULTS)/1_2_yosys.v $(FLOW_ROOT)/constraints/sobralia_func.sdc $(FLOW_SCRIPTS)/config.mk
FLOORPLAN_INPUTS = $(FLOW_RESULTS)/1_synth.odb $(FLOW_RESULTS)/1_synth.sdc $(FLOW_ROOT)/constraints/sobralia_func.sdc \
                   $(FLOW_SCRIPTS)/config.mk $(addprefix $(FLOW_SCRIPTS)/,setup.tcl scan_swap.tcl pins.tcl \
                   floorplan.tcl make_tracks.tcl fastroute.tcl pdn.tcl)
GPL_INPUTS       = $(FLOW_RESULTS)/2_floorplan.odb $(FLOW_RESULTS)/2_floorplan.sdc $(FLOW_SCRIPTS)/config.mk \
                   $(FLOW_SCRIPTS)/clock.mk \
                   $(addprefix $(FLOW_SCRIPTS)/,gpl_prepare.tcl lane_regions.tcl post_gpl.tcl sram_read_flops.tcl \
                   clock_gates.tcl scan_stitch.tcl)
RESIZE_INPUTS    = $(FLOW_RESULTS)/3_3_place_gp.odb $(FLOW_RESULTS)/2_floorplan.sdc $(FLOW_SCRIPTS)/config.mk
PLACE_INPUTS     = $(FLOW_RESULTS)/3_4_place_resized.odb $(FLOW_RESULTS)/2_floorplan.sdc $(FLOW_SCRIPTS)/config.mk \
                   $(FLOW_SCRIPTS)/place_repair.tcl $(FLOW_SCRIPTS)/port_buffers.tcl $(FLOW_SCRIPTS)/repair.tcl
CTS_INPUTS       = $(FLOW_RESULTS)/3_place.odb $(FLOW_RESULTS)/3_place.sdc $(FLOW_ROOT)/constraints/sobralia_func.sdc \
                   $(FLOW_SCRIPTS)/config.mk $(FLOW_SCRIPTS)/clock.mk $(addprefix $(FLOW_SCRIPTS)/,cts.tcl clock_gates.tcl tree_trim.tcl tree_balance.tcl sram_clocks.tcl post_cts.tcl \
                   repair.tcl)
GRT_INPUTS       = $(FLOW_RESULTS)/4_cts.odb $(FLOW_RESULTS)/4_cts.sdc $(FLOW_SCRIPTS)/config.mk $(FLOW_SCRIPTS)/route.mk \
                   $(addprefix $(FLOW_SCRIPTS)/,fastroute.tcl pre_grt.tcl post_grt.tcl repair.tcl sram_diodes.tcl)
ROUTE_INPUTS     = $(FLOW_RESULTS)/5_1_grt.odb $(FLOW_RESULTS)/5_1_grt.sdc $(FLOW_SCRIPTS)/config.mk $(FLOW_SCRIPTS)/route.mk
FINAL_INPUTS     = $(FLOW_RESULTS)/5_route.odb $(FLOW_RESULTS)/5_route.sdc $(FLOW_SCRIPTS)/config.mk $(FLOW_SCRIPTS)/route.mk
ECO_INPUTS       = $(FLOW_RESULTS)/6_final.odb $(FLOW_RESULTS)/6_final.sdc $(FLOW_RESULTS)/6_final.spef \
                   $(FLOW_ROOT)/constraints/sobralia_func.sdc $(FLOW_SCRIPTS)/config.mk $(FLOW_SCRIPTS)/route.mk \
                   $(FLOW_SCRIPTS)/eco.mk $(addprefix $(FLOW_SCRIPTS)/,eco.tcl repair.tcl fastroute.tcl trunk_names.tcl \
                   sram_diodes.tcl)

# ================================================================
# Stages
# ================================================================

.PHONY: synth floorplan gpl place cts grt route final eco views

# The netlist depends on the sources alone; the constraints join it in
# the database, so a constraint change does not map the logic again.
synth:
	@$(STAGE) yosys $(FLOW_STAMPS) $(FLOW_RESULTS)/1_2_yosys.v $(YOSYS_INPUTS) -- \
	    $(ORFS) do-yosys-canonicalize do-yosys
	@$(STAGE) synth $(FLOW_STAMPS) $(FLOW_RESULTS)/1_synth.odb $(SYNTH_INPUTS) -- \
	    bash -c "cp $(FLOW_ROOT)/constraints/sobralia_func.sdc $(FLOW_RESULTS)/1_2_yosys.sdc && $(ORFS) do-1_synth"
	@$(STAGE) synth_units $(FLOW_STAMPS) $(FLOW_REPORTS)/synth_units.txt $(YOSYS_INPUTS) \
	    $(FLOW_RESULTS)/1_2_yosys.v $(FLOW_SCRIPTS)/unit_report.tcl -- \
	    $(ORFS) run-yosys RUN_YOSYS_ARGS="-c $(FLOW_SCRIPTS)/unit_report.tcl" \
	    UNIT_REPORT=$(FLOW_REPORTS)/synth_units.txt
	@cat $(FLOW_REPORTS)/synth_units.txt

floorplan: $(call after,synth)
	@$(STAGE) floorplan $(FLOW_STAMPS) $(FLOW_RESULTS)/2_floorplan.odb $(FLOORPLAN_INPUTS) -- \
	    $(ORFS) do-floorplan

gpl: $(call after,floorplan)
	@$(STAGE) gpl $(FLOW_STAMPS) $(FLOW_RESULTS)/3_3_place_gp.odb $(GPL_INPUTS) -- \
	    $(ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp

place: $(call after,gpl)
	@$(STAGE) resize $(FLOW_STAMPS) $(FLOW_RESULTS)/3_4_place_resized.odb $(RESIZE_INPUTS) -- \
	    $(ORFS) do-3_4_place_resized
	@$(STAGE) place $(FLOW_STAMPS) $(FLOW_RESULTS)/3_place.odb $(PLACE_INPUTS) -- \
	    $(ORFS) do-3_5_place_dp do-3_place do-3_place.sdc
	@$(STAGE) place_report $(FLOW_STAMPS) $(FLOW_REPORTS)/place_timing.txt \
	    $(FLOW_RESULTS)/3_place.odb $(FLOW_RESULTS)/3_place.sdc $(FLOW_SCRIPTS)/report_place.tcl -- \
	    $(ORFS) run RUN_SCRIPT=$(FLOW_SCRIPTS)/report_place.tcl RUN_LOG_NAME_STEM=place_report \
	    PLACE_REPORT=$(FLOW_REPORTS)/place_timing.txt
	@head -40 $(FLOW_REPORTS)/place_timing.txt

# Clock report of one database at one corner, in a session of its own:
# $(call clock_report,STAGE,DATABASE,CORNER[,RESULTS,REPORTS,SPEF])
clock_report = $(STAGE) clocks_$(1)_$(3) $(FLOW_STAMPS) $(or $(5),$(FLOW_REPORTS))/clocks_$(1)_$(3).txt \
    $(or $(4),$(FLOW_RESULTS))/$(2).odb $(or $(4),$(FLOW_RESULTS))/$(2).sdc $(FLOW_SCRIPTS)/report_clocks.tcl -- \
    $(ORFS) run RUN_SCRIPT=$(FLOW_SCRIPTS)/report_clocks.tcl RUN_LOG_NAME_STEM=clocks_$(1)_$(3) CORNERS=$(3) \
    $(if $(4),FLOW_VARIANT=eco) CLOCK_REPORT_ODB=$(2).odb CLOCK_REPORT_SDC=$(2).sdc CLOCK_REPORT_SPEF=$(6) \
    CLOCK_REPORT=$(or $(5),$(FLOW_REPORTS))/clocks_$(1)_$(3).txt

# The tree, the SRAM clock pins and the repair after it (PRE_CTS_TCL and
# POST_CTS_TCL), measured at both corners
cts: $(call after,place)
	@$(STAGE) cts $(FLOW_STAMPS) $(FLOW_RESULTS)/4_cts.odb $(CTS_INPUTS) -- \
	    $(ORFS) do-4_1_cts do-4_cts
	@$(call clock_report,cts,4_cts,slow)
	@$(call clock_report,cts,4_cts,fast)
	@cat $(FLOW_REPORTS)/clocks_cts_slow.txt $(FLOW_REPORTS)/clocks_cts_fast.txt

# Global route with the layer settings of fastroute.tcl, repair where the
# slack calls for it and antenna diodes (post_grt.tcl)
grt: $(call after,cts)
	@$(STAGE) grt $(FLOW_STAMPS) $(FLOW_RESULTS)/5_1_grt.odb $(GRT_INPUTS) -- \
	    $(ORFS) do-5_1_grt
	@$(call clock_report,grt,5_1_grt,slow)
	@$(call clock_report,grt,5_1_grt,fast)
	@grep -h -A9 'GRT-0096' $(FLOW_WORK)/logs/ihp-sg13g2/sobralia/base/5_1_grt.log | tail -10
	@grep -h 'FLW-0961' $(FLOW_WORK)/logs/ihp-sg13g2/sobralia/base/5_1_grt.log

# Detailed route with antenna repair, then fill cells
route: $(call after,grt)
	@$(STAGE) route $(FLOW_STAMPS) $(FLOW_RESULTS)/5_route.odb $(ROUTE_INPUTS) -- \
	    $(ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

# Extraction, final report, netlist, SPEF and GDS
final: $(call after,route)
	@$(STAGE) final $(FLOW_STAMPS) $(FLOW_RESULTS)/6_final.gds $(FINAL_INPUTS) -- \
	    $(ORFS) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report do-gds
	@$(call clock_report,final,6_final,slow,,,$(FLOW_RESULTS)/6_final.spef)
	@$(call clock_report,final,6_final,typ,,,$(FLOW_RESULTS)/6_final.spef)
	@$(call clock_report,final,6_final,fast,,,$(FLOW_RESULTS)/6_final.spef)
	@cat $(FLOW_REPORTS)/clocks_final_slow.txt $(FLOW_REPORTS)/clocks_final_typ.txt $(FLOW_REPORTS)/clocks_final_fast.txt

# Last repairs on the routed database (eco.tcl), written as the final
# results of the flow variant eco, which [files] names
eco: $(call after,final)
	@$(STAGE) eco $(FLOW_STAMPS) $(ECO_RESULTS)/6_final.gds $(ECO_INPUTS) -- \
	    bash -c "$(ORFS) run FLOW_VARIANT=eco RUN_SCRIPT=$(FLOW_SCRIPTS)/eco.tcl RUN_LOG_NAME_STEM=eco \
	        ECO_SOURCE=$(FLOW_RESULTS) && $(ORFS) FLOW_VARIANT=eco do-6_report do-gds"
	@$(call clock_report,eco,6_final,slow,$(ECO_RESULTS),$(ECO_REPORTS),$(ECO_RESULTS)/6_final.spef)
	@$(call clock_report,eco,6_final,typ,$(ECO_RESULTS),$(ECO_REPORTS),$(ECO_RESULTS)/6_final.spef)
	@$(call clock_report,eco,6_final,fast,$(ECO_RESULTS),$(ECO_REPORTS),$(ECO_RESULTS)/6_final.spef)
	@cat $(ECO_REPORTS)/clocks_eco_slow.txt $(ECO_REPORTS)/clocks_eco_typ.txt $(ECO_REPORTS)/clocks_eco_fast.txt

# ================================================================
# Checks
# ================================================================

.PHONY: flow-check floorplan-check early

# Unconstrained endpoints, unmatched constraints, macro legality, supplies
flow-check: gpl
	$(ORFS) run RUN_SCRIPT=$(FLOW_SCRIPTS)/flow_check.tcl RUN_LOG_NAME_STEM=flow_check \
	    CHECK_ODB=$(CHECK_ODB)

# Floorplan and scan targets against the placed design
floorplan-check: gpl
	$(ORFS) run RUN_SCRIPT=$(FLOW_SCRIPTS)/floorplan_check.tcl RUN_LOG_NAME_STEM=floorplan_check \
	    CHECK_ODB=$(CHECK_ODB)

early: gpl
	cd $(FLOW_ROOT) && signoff run signoff/sobralia.toml --early $(EARLY_ODB)

include $(FLOW_SCRIPTS)/views.mk
