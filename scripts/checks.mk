# ----------------------------------------------------------------
# checks.mk: project checks beyond the sign-off command
# ----------------------------------------------------------------

SHELL          := /bin/bash
CHECKS_ROOT    := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
CHECKS_SCRIPTS := $(CHECKS_ROOT)/scripts
CHECKS_WORK    ?= $(CHECKS_ROOT)/build/checks
CHECKS_PYTHON  ?= python3
CHECKS_ROAD     = openroad -exit -no_splash -threads 2
CHECKS_MAKE     = $(MAKE) --no-print-directory -f $(abspath $(firstword $(MAKEFILE_LIST)))

# ================================================================
# Inputs
# ================================================================

# The scan shift runs on the final netlist; until the final layout
# exists, a netlist written from the placed database stands in.
CHECKS_RESULTS       ?= $(CHECKS_ROOT)/build/flow/results/ihp-sg13g2/sobralia/base
CHECKS_FINAL_ODB     ?= $(CHECKS_RESULTS)/6_final.odb
CHECKS_PLACED_ODB    ?= $(CHECKS_RESULTS)/3_place.odb
CHECKS_SCAN_ODB      ?= $(if $(wildcard $(CHECKS_FINAL_ODB)),$(CHECKS_FINAL_ODB),$(CHECKS_PLACED_ODB))
CHECKS_SCAN_NETLIST  ?= $(if $(wildcard $(CHECKS_FINAL_ODB)),$(CHECKS_RESULTS)/6_final.v)
CHECKS_RESET_NETLIST ?= $(CHECKS_RESULTS)/1_2_yosys.v
CHECKS_LAYOUT_ODB    ?= $(CHECKS_FINAL_ODB)
CHECKS_UTIL_ODB      ?= $(CHECKS_PLACED_ODB)
CHECKS_BROKEN_ODB    ?= $(CHECKS_RESULTS)/2_floorplan.odb
CHECKS_SDC           ?= $(CHECKS_ROOT)/constraints/sobralia_func.sdc
CHECKS_RESTART_LOG   ?=
CHECKS_GDS           ?= $(CHECKS_RESULTS)/6_final.gds

# Parasitics of each corner: a SPEF file, "extract" for a routed
# database without one, or "placement" for an estimate.
CHECKS_SPEF_SLOW ?= $(CHECKS_RESULTS)/6_final.spef
CHECKS_SPEF_FAST ?= $(CHECKS_RESULTS)/6_final.spef
CHECKS_RCX_RULES ?= $(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules

CHECKS_STA = STA_ODB=$(CHECKS_LAYOUT_ODB) STA_SDC=$(CHECKS_SDC) STA_RCX_RULES=$(CHECKS_RCX_RULES) STA_WORK=$(CHECKS_WORK)

CHECKS_TARGETS   = scan-shift reset-x clock-report gray-report utilization restart-report antenna-gds
CHECKS_SELFTESTS = $(addprefix selftest-,$(CHECKS_TARGETS))

.PHONY: checks checks-selftest $(CHECKS_TARGETS) $(CHECKS_SELFTESTS)

# ================================================================
# Checks
# ================================================================

# Every check runs, and the target fails if any of them failed.
# CHECKS_DONE names checks that the caller runs on its own.
CHECKS_DONE ?=

checks:
	@failed=""; \
	for target in $(filter-out $(CHECKS_DONE),$(CHECKS_TARGETS)); do \
	    $(CHECKS_MAKE) $$target || failed="$$failed $$target"; \
	done; \
	if [ -n "$$failed" ]; then echo "CHECKS FAIL:$$failed"; exit 1; fi; \
	echo "CHECKS PASS$(if $(CHECKS_DONE), (without $(CHECKS_DONE)))"

scan-shift:
	@mkdir -p $(CHECKS_WORK)
	set -o pipefail; $(CHECKS_PYTHON) $(CHECKS_SCRIPTS)/scan_shift.py --odb $(CHECKS_SCAN_ODB) \
	    $(if $(CHECKS_SCAN_NETLIST),--netlist $(CHECKS_SCAN_NETLIST)) --work $(CHECKS_WORK)/scan_shift \
	    | tee $(CHECKS_WORK)/scan_shift.txt

reset-x:
	@mkdir -p $(CHECKS_WORK)
	set -o pipefail; $(CHECKS_PYTHON) $(CHECKS_SCRIPTS)/reset_x.py --netlist $(CHECKS_RESET_NETLIST) \
	    --work $(CHECKS_WORK)/reset_x | tee $(CHECKS_WORK)/reset_x.txt

# One session per corner; both run before the verdict.
clock-report gray-report:
	@mkdir -p $(CHECKS_WORK)
	@status=0; \
	for corner in slow fast; do \
	    spef=$(CHECKS_SPEF_SLOW); [ $$corner = fast ] && spef=$(CHECKS_SPEF_FAST); \
	    $(CHECKS_STA) STA_CORNER=$$corner STA_PARASITICS=$$spef \
	        $(CHECKS_ROAD) $(CHECKS_SCRIPTS)/$(subst -,_,$@).tcl > $(CHECKS_WORK)/$(subst -,_,$@)_$$corner.log 2>&1 \
	        || status=1; \
	    grep -v '^\[INFO' $(CHECKS_WORK)/$(subst -,_,$@)_$$corner.log \
	        | tee $(CHECKS_WORK)/$(subst -,_,$@)_$$corner.txt; \
	    grep -q "REPORT \(PASS\|FAIL\)" $(CHECKS_WORK)/$(subst -,_,$@)_$$corner.txt \
	        || { echo "FAIL $@ stopped at the $$corner corner, see $(CHECKS_WORK)/$(subst -,_,$@)_$$corner.log"; status=1; }; \
	done; \
	exit $$status

utilization:
	@mkdir -p $(CHECKS_WORK)
	@UTIL_ODB=$(CHECKS_UTIL_ODB) $(CHECKS_ROAD) $(CHECKS_SCRIPTS)/utilization.tcl \
	    > $(CHECKS_WORK)/utilization.log 2>&1; status=$$?; \
	grep -v '^\[INFO' $(CHECKS_WORK)/utilization.log | tee $(CHECKS_WORK)/utilization.txt; \
	exit $$status

restart-report:
	@mkdir -p $(CHECKS_WORK)
	cd $(CHECKS_ROOT) && set -o pipefail && $(CHECKS_PYTHON) $(CHECKS_SCRIPTS)/restart_report.py \
	    $(if $(CHECKS_RESTART_LOG),--log $(CHECKS_RESTART_LOG)) | tee $(CHECKS_WORK)/restart_report.txt

# Antennas on the GDS
# The sign-off command's antenna check reads the routed database, which
# holds neither the metal nor the gates inside the SRAMs, and the kit's
# deck counts a diode or driver on a net from its first layer even where
# only a higher metal joins it. A run-time copy of the kit's deck counts
# each one only from the layer that joins it. The edits are checked,
# since a deck that they no longer match would pass everything.
CHECKS_DECKS  = $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks
CHECKS_STRICT = $(CHECKS_WORK)/antenna/strict.drc
CHECKS_ANTENNA_THREADS ?= 4

$(CHECKS_STRICT): $(CHECKS_DECKS)/antenna.drc
	@mkdir -p $(dir $@)
	sed -e 's/area(d) > 0.16 ? 1 : 0/0/; s/{ var =>/{ "d" => diode, var =>/; s/area(#{var})/area(d) > 0.16 ? 0 : &/' \
	    -e "s|^ *script_dir = .*|script_dir = '$(CHECKS_DECKS)'|" $< > $@.new
	@grep -q "put('has_diode', 0)" $@.new && grep -q '{ "d" => diode, var =>' $@.new \
	    && grep -q "area(d) > 0.16 ? 0 : area(#{var})" $@.new && grep -q "^script_dir = '" $@.new \
	    || { echo "FAIL the kit's antenna deck no longer takes the strict edits"; rm -f $@.new; exit 1; }
	mv $@.new $@

# $(call antenna_run,GDS,TOPCELL,FOLDER)
antenna_run = mkdir -p $(3) && klayout -b -r $(CHECKS_STRICT) -rd input=$(1) -rd topcell=$(2) -rd threads=$(CHECKS_ANTENNA_THREADS) \
    -rd report=$(3)/antenna.lyrdb > $(3)/antenna.log 2>&1 \
    || { tail -5 $(3)/antenna.log; echo "FAIL the strict antenna deck stopped, see $(3)/antenna.log"; exit 1; }; \
    $(CHECKS_PYTHON) $(CHECKS_SCRIPTS)/antenna_report.py --report $(3)/antenna.lyrdb --log $(3)/antenna.log

antenna-gds: $(CHECKS_STRICT)
	@[ -f $(CHECKS_GDS) ] || { echo "FAIL missing GDS $(CHECKS_GDS)"; exit 1; }
	@set -o pipefail; { $(call antenna_run,$(CHECKS_GDS),sobralia,$(CHECKS_WORK)/antenna); } \
	    | tee $(CHECKS_WORK)/antenna_gds.txt

# ================================================================
# Self-test
# ================================================================

# Each check is run on a broken input, or with its limits tightened,
# and must fail with its own message.
CHECKS_SELFTEST = $(CHECKS_WORK)/selftest

checks-selftest:
	@failed=""; \
	for target in $(CHECKS_SELFTESTS); do \
	    $(CHECKS_MAKE) $$target || failed="$$failed $$target"; \
	done; \
	if [ -n "$$failed" ]; then echo "CHECKS SELFTEST FAIL:$$failed"; exit 1; fi; \
	echo "CHECKS SELFTEST PASS"

$(CHECKS_SELFTEST)/broken_scan.v: $(CHECKS_SCRIPTS)/selftest_inputs.py
	$(CHECKS_PYTHON) $(CHECKS_SCRIPTS)/selftest_inputs.py $(CHECKS_SELFTEST)

# $(call checks_expect_failure,name,expected line,command)
define checks_expect_failure
	@if $(3) > $(CHECKS_SELFTEST)/$(1).txt 2>&1; then \
	    echo "selftest $(1): PASSED on a broken input"; exit 1; \
	elif grep -q -- "$(2)" $(CHECKS_SELFTEST)/$(1).txt; then \
	    echo "selftest $(1): fails as it should, with '$(2)'"; \
	else \
	    echo "selftest $(1): failed without '$(2)', see $(CHECKS_SELFTEST)/$(1).txt"; exit 1; \
	fi
endef

CHECKS_SCAN_BROKEN    = $(CHECKS_PYTHON) $(CHECKS_SCRIPTS)/scan_shift.py --netlist $(CHECKS_SELFTEST)/broken_scan.v \
                        --chains $(CHECKS_SELFTEST)/broken_chains.txt --work $(CHECKS_SELFTEST)/scan_shift
CHECKS_RESET_BROKEN   = $(CHECKS_PYTHON) $(CHECKS_SCRIPTS)/reset_x.py --netlist $(CHECKS_SELFTEST)/broken_reset.v \
                        --work $(CHECKS_SELFTEST)/reset_x
CHECKS_STA_TIGHT      = $(CHECKS_STA) STA_CORNER=slow STA_PARASITICS=$(CHECKS_SPEF_SLOW) CHECK_LIMIT_SCALE=0.01 \
                        $(CHECKS_ROAD)
CHECKS_UTIL_BROKEN    = UTIL_ODB=$(CHECKS_BROKEN_ODB) $(CHECKS_ROAD) $(CHECKS_SCRIPTS)/utilization.tcl
CHECKS_RESTART_BROKEN = $(CHECKS_PYTHON) $(CHECKS_SCRIPTS)/restart_report.py --log $(CHECKS_SELFTEST)

selftest-scan-shift: $(CHECKS_SELFTEST)/broken_scan.v
	$(call checks_expect_failure,scan_shift,FAIL chain 5: the output never repeats the input,$(CHECKS_SCAN_BROKEN))
	@grep -q "FAIL chain 9: 4 shifts" $(CHECKS_SELFTEST)/scan_shift.txt \
	    && echo "selftest scan_shift: fails as it should, with 'FAIL chain 9: 4 shifts'" \
	    || { echo "selftest scan_shift: no length mismatch reported"; exit 1; }

selftest-reset-x: $(CHECKS_SELFTEST)/broken_scan.v
	$(call checks_expect_failure,reset_x,FAIL dac_valid: unknown,$(CHECKS_RESET_BROKEN))

selftest-clock-report:
	@mkdir -p $(CHECKS_SELFTEST)
	$(call checks_expect_failure,clock_report,CLOCK REPORT FAIL,$(CHECKS_STA_TIGHT) $(CHECKS_SCRIPTS)/clock_report.tcl)

selftest-gray-report:
	@mkdir -p $(CHECKS_SELFTEST)
	$(call checks_expect_failure,gray_report,GRAY REPORT FAIL,$(CHECKS_STA_TIGHT) $(CHECKS_SCRIPTS)/gray_report.tcl)

selftest-utilization:
	@mkdir -p $(CHECKS_SELFTEST)
	$(call checks_expect_failure,utilization,cells are not placed,$(CHECKS_UTIL_BROKEN))

selftest-antenna-gds: $(CHECKS_SELFTEST)/broken_scan.v $(CHECKS_STRICT)
	$(call checks_expect_failure,antenna_gds,FAIL net at (0.25$(comma) 0.00) um,\
	    bash -c '$(call antenna_run,$(CHECKS_SELFTEST)/antenna_probe.gds,antenna_probe,$(CHECKS_SELFTEST)/antenna)')
	@grep -q "STANDS net at (50.25, 0.00) um" $(CHECKS_SELFTEST)/antenna_gds.txt \
	    && echo "selftest antenna_gds: the net at 210 stands" \
	    || { echo "selftest antenna_gds: the net at 210 is not reported as standing"; exit 1; }

selftest-restart-report: $(CHECKS_SELFTEST)/broken_scan.v
	$(call checks_expect_failure,restart_spread,FAIL restart latency spread 2,$(CHECKS_RESTART_BROKEN)/restart_spread.log)
	$(call checks_expect_failure,restart_garbled,line 8 not parsed,$(CHECKS_RESTART_BROKEN)/restart_garbled.log)

# ================================================================
# Pictures
# ================================================================

# Layout pictures for runs/ and the README. Each is redrawn only when
# its database, its scripts or its caption changed (flow/stage.sh).
# The routed picture comes from the ECO stage's GDS once it exists.
PICTURES_RESULTS    ?= $(CHECKS_ROOT)/build/flow/results/ihp-sg13g2/sobralia
PICTURES_PLACED_ODB ?= $(PICTURES_RESULTS)/base/3_place.odb
PICTURES_CTS_ODB    ?= $(PICTURES_RESULTS)/base/4_cts.odb
PICTURES_GDS        ?= $(firstword $(wildcard $(PICTURES_RESULTS)/eco/6_final.gds) $(PICTURES_RESULTS)/base/6_final.gds)
PICTURES_DIR        ?= $(CHECKS_ROOT)/runs
PICTURES_WORK       ?= $(CHECKS_ROOT)/build/pictures
PICTURES_RUN        ?=
PICTURES_PYTHON     ?= $(or $(PYTHON_EXE),python3)
PICTURES_STAGE       = $(CHECKS_ROOT)/flow/stage.sh

.PHONY: pictures picture-place picture-clock picture-route

pictures: picture-place picture-clock picture-route

comma := ,

# $(call picture_caption,name,words): a caption file that changes only
# when its words do, so that the stage hash sees a new caption
define picture_caption
	@mkdir -p $(PICTURES_WORK) $(PICTURES_DIR)
	@echo "$(if $(PICTURES_RUN),$(PICTURES_RUN)$(comma) )$(2)" > $(PICTURES_WORK)/$(1)_caption.new
	@cmp -s $(PICTURES_WORK)/$(1)_caption.new $(PICTURES_WORK)/$(1)_caption.txt \
	    || mv $(PICTURES_WORK)/$(1)_caption.new $(PICTURES_WORK)/$(1)_caption.txt
endef

picture-place:
	$(call picture_caption,place,placed)
	@$(PICTURES_STAGE) picture_place $(PICTURES_WORK)/stamps $(PICTURES_DIR)/place.png $(PICTURES_PLACED_ODB) \
	    $(PICTURES_WORK)/place_caption.txt $(addprefix $(CHECKS_SCRIPTS)/,layout_dump.tcl layout_png.py clock_png.py) -- \
	    bash -c "DUMP_ODB=$(PICTURES_PLACED_ODB) DUMP_TXT=$(PICTURES_WORK)/place.txt \
	        $(CHECKS_ROAD) $(CHECKS_SCRIPTS)/layout_dump.tcl > $(PICTURES_WORK)/place_dump.log 2>&1 \
	        || { tail -5 $(PICTURES_WORK)/place_dump.log; exit 1; }; \
	        $(PICTURES_PYTHON) $(CHECKS_SCRIPTS)/layout_png.py $(PICTURES_WORK)/place.txt $(PICTURES_DIR)/place.png \
	        --caption \"\$$(cat $(PICTURES_WORK)/place_caption.txt)\""

picture-clock:
	$(call picture_caption,clock,core_clk after the clock tree stage)
	@$(PICTURES_STAGE) picture_clock $(PICTURES_WORK)/stamps $(PICTURES_DIR)/clock_tree.png $(PICTURES_CTS_ODB) \
	    $(PICTURES_WORK)/clock_caption.txt $(addprefix $(CHECKS_SCRIPTS)/,clock_dump.tcl clock_png.py) -- \
	    bash -c "DUMP_ODB=$(PICTURES_CTS_ODB) DUMP_TXT=$(PICTURES_WORK)/clock.txt \
	        $(CHECKS_ROAD) $(CHECKS_SCRIPTS)/clock_dump.tcl > $(PICTURES_WORK)/clock_dump.log 2>&1 \
	        || { tail -5 $(PICTURES_WORK)/clock_dump.log; exit 1; }; \
	        grep '^clock_dump' $(PICTURES_WORK)/clock_dump.log; \
	        $(PICTURES_PYTHON) $(CHECKS_SCRIPTS)/clock_png.py $(PICTURES_WORK)/clock.txt $(PICTURES_DIR)/clock_tree.png \
	        --caption \"\$$(cat $(PICTURES_WORK)/clock_caption.txt)\""

picture-route:
	$(call picture_caption,route,routed$(comma) from the GDS)
	@$(PICTURES_STAGE) picture_route $(PICTURES_WORK)/stamps $(PICTURES_DIR)/route.png $(PICTURES_GDS) \
	    $(PICTURES_WORK)/route_caption.txt $(addprefix $(CHECKS_SCRIPTS)/,gds_png.py clock_png.py) -- \
	    $(PICTURES_PYTHON) $(CHECKS_SCRIPTS)/gds_png.py $(PICTURES_GDS) $(PICTURES_DIR)/route.png \
	    --caption "$$(cat $(PICTURES_WORK)/route_caption.txt)"
