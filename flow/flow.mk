# ---------------------------------------------------------------
# flow.mk : layout stages from the netlist to placement
# ---------------------------------------------------------------

# PNR, SYNTH_NETLIST and RTL_SOURCES come from tools/tools.mk.
LAYOUT_DIR       ?= $(BUILD)/layout
LAYOUT_NETLIST   ?= $(SYNTH_NETLIST)
LAYOUT_SDC       ?= constraints/irsina_ntt_flow.sdc
LAYOUT_FUNC_SDC  ?= constraints/irsina_ntt_func.sdc
LAYOUT_RTL_FILES ?= $(if $(RTL_SOURCES),$(RTL_SOURCES),$(sort $(wildcard rtl/*.v)))
LAYOUT_PERIODS   ?= 13.889 13.333
LAYOUT_THREADS   ?= 8
OPENROAD         ?= openroad
YOSYS            ?= yosys

# Outline fixed at RTL freeze from the frozen netlist with scan twins
# (45.02% utilization at 1.5:1); empty values compute it from the netlist
CORE_WIDTH  ?= 2734.24
CORE_HEIGHT ?= 1822.40

LAYOUT_ENV = LAYOUT_DIR=$(LAYOUT_DIR) NETLIST=$(LAYOUT_NETLIST) FLOW_SDC=$(LAYOUT_SDC) \
             THREADS=$(LAYOUT_THREADS) CORE_WIDTH=$(CORE_WIDTH) CORE_HEIGHT=$(CORE_HEIGHT)

# A derivative's own settings file (LEVEL_SETTINGS) counts as a stage input.
FLOW_LIBRARY = flow/settings.tcl flow/setup.tcl flow/scan.tcl $(LEVEL_SETTINGS) $(SCAN_PIN_VIEW)

# ---------------------------------------------------------------
# Content stamps
# ---------------------------------------------------------------

# A stamp is rewritten only when the sums of its inputs or its words
# change, so a stage reruns on new content and not on new dates.
define content_stamp
	@mkdir -p $(dir $(1))
	@{ md5sum $(2) && echo '$(3)'; } > $(1).new
	@if cmp -s $(1).new $(1); then rm $(1).new; else mv $(1).new $(1); fi
endef

define run_logged
	@echo "layout: $(2)"
	@$(1) > $(2) 2>&1 || { tail -n 40 $(2); echo "layout: failed, see $(2)"; exit 1; }
endef

.PHONY: FORCE floorplan place check-floorplan check-floorplan-cases layout-picture

# ---------------------------------------------------------------
# Synchronizers
# ---------------------------------------------------------------

$(LAYOUT_DIR)/synchronizers.stamp: $(LAYOUT_RTL_FILES) flow/synchronizers.tcl flow/settings.tcl FORCE
	$(call content_stamp,$@,$(LAYOUT_RTL_FILES) flow/synchronizers.tcl flow/settings.tcl,)

$(LAYOUT_DIR)/synchronizers.txt: $(LAYOUT_DIR)/synchronizers.stamp
	$(call run_logged,RTL_FILES="$(LAYOUT_RTL_FILES)" SYNCHRONIZER_LIST=$@ $(YOSYS) -q -c flow/synchronizers.tcl,$(LAYOUT_DIR)/synchronizers.log)

# ---------------------------------------------------------------
# Floorplan
# ---------------------------------------------------------------

FLOORPLAN_INPUTS = $(LAYOUT_NETLIST) $(FLOW_LIBRARY) flow/floorplan.tcl flow/pins.tcl flow/pdn.tcl

$(LAYOUT_DIR)/floorplan.stamp: $(FLOORPLAN_INPUTS) FORCE
	$(call content_stamp,$@,$(FLOORPLAN_INPUTS),$(CORE_WIDTH) $(CORE_HEIGHT))

$(LAYOUT_DIR)/1_floorplan.odb $(LAYOUT_DIR)/1_floorplan.def &: $(LAYOUT_DIR)/floorplan.stamp
	$(call run_logged,$(LAYOUT_ENV) $(PNR) -exit flow/floorplan.tcl,$(LAYOUT_DIR)/1_floorplan.log)

floorplan: $(LAYOUT_DIR)/1_floorplan.odb

# ---------------------------------------------------------------
# Placement
# ---------------------------------------------------------------

PLACE_INPUTS = $(LAYOUT_SDC) $(wildcard constraints/*.sdc) $(FLOW_LIBRARY) flow/place.tcl $(PNR_POWER_HOOKS)

$(LAYOUT_DIR)/place.stamp: $(PLACE_INPUTS) $(LAYOUT_DIR)/1_floorplan.odb $(LAYOUT_DIR)/synchronizers.txt FORCE
	$(call content_stamp,$@,$(PLACE_INPUTS) $(LAYOUT_DIR)/1_floorplan.def $(LAYOUT_DIR)/synchronizers.txt,)

$(LAYOUT_DIR)/2_place.odb $(LAYOUT_DIR)/2_place.def $(LAYOUT_DIR)/scan_chains.txt &: $(LAYOUT_DIR)/place.stamp
	$(call run_logged,$(LAYOUT_ENV) $(PNR) -exit flow/place.tcl,$(LAYOUT_DIR)/2_place.log)

# Setup at the slow corner, in functional mode, at each clock plan
$(LAYOUT_DIR)/timing.stamp: $(LAYOUT_FUNC_SDC) $(wildcard constraints/*.sdc) $(FLOW_LIBRARY) flow/report_timing.tcl \
                            $(LAYOUT_DIR)/2_place.odb FORCE
	$(call content_stamp,$@,$(LAYOUT_FUNC_SDC) $(wildcard constraints/*.sdc) $(FLOW_LIBRARY) flow/report_timing.tcl $(LAYOUT_DIR)/2_place.def,)

LAYOUT_TIMING = $(foreach period,$(LAYOUT_PERIODS),$(LAYOUT_DIR)/2_place_setup_$(period).rpt)

$(LAYOUT_DIR)/2_place_setup_%.rpt: $(LAYOUT_DIR)/timing.stamp
	$(call run_logged,$(LAYOUT_ENV) STAGE_DB=$(LAYOUT_DIR)/2_place.odb REPORT_SDC=$(LAYOUT_FUNC_SDC) CORE_PERIOD=$* TIMING_REPORT=$@ $(PNR) -exit flow/report_timing.tcl,$(LAYOUT_DIR)/2_place_setup_$*.log)
	@grep -E '^(wns|tns)' $@ | sed 's/^/layout: $* ns /'

place: $(LAYOUT_DIR)/2_place.odb $(LAYOUT_TIMING)

# ---------------------------------------------------------------
# Floorplan and scan targets
# ---------------------------------------------------------------

CHECK_ENV = FLOORPLAN_DEF=$(LAYOUT_DIR)/1_floorplan.def CHAIN_LIST=$(LAYOUT_DIR)/scan_chains.txt \
            SYNCHRONIZER_LIST=$(LAYOUT_DIR)/synchronizers.txt

check-floorplan: $(LAYOUT_DIR)/2_place.def
	$(call run_logged,$(CHECK_ENV) PLACED_DEF=$(LAYOUT_DIR)/2_place.def $(OPENROAD) -exit scripts/check_floorplan.tcl,$(LAYOUT_DIR)/check_floorplan.log)
	@grep -E '^(utilization|core|check_floorplan)' $(LAYOUT_DIR)/check_floorplan.log

# Each tests/cases/fp_*.sed spoils a copy of the placed DEF; the check must
# fail on it with the message the case names in its first line.
FLOORPLAN_CASES = $(sort $(wildcard tests/cases/fp_*.sed))

check-floorplan-cases: $(LAYOUT_DIR)/2_place.def
	@mkdir -p $(LAYOUT_DIR)/cases
	@for case in $(FLOORPLAN_CASES); do \
	    name=$$(basename $$case .sed); \
	    expect=$$(sed -n '1s/^# expect: //p' $$case); \
	    sed -f $$case $(LAYOUT_DIR)/2_place.def > $(LAYOUT_DIR)/cases/$$name.def; \
	    if cmp -s $(LAYOUT_DIR)/cases/$$name.def $(LAYOUT_DIR)/2_place.def; then \
	        echo "$$name: the edit changed nothing"; exit 1; \
	    fi; \
	    if $(CHECK_ENV) PLACED_DEF=$(LAYOUT_DIR)/cases/$$name.def $(OPENROAD) -exit scripts/check_floorplan.tcl \
	        > $(LAYOUT_DIR)/cases/$$name.log 2>&1; then \
	        echo "$$name: the check passed a bad layout"; exit 1; \
	    fi; \
	    if ! grep -q "^FAIL .*$$expect" $(LAYOUT_DIR)/cases/$$name.log; then \
	        echo "$$name: the check failed without '$$expect'"; tail -n 20 $(LAYOUT_DIR)/cases/$$name.log; exit 1; \
	    fi; \
	    echo "$$name: failed as expected: $$(grep -m1 "^FAIL .*$$expect" $(LAYOUT_DIR)/cases/$$name.log)"; \
	done
	@test -n "$(FLOORPLAN_CASES)" || { echo "no floorplan cases"; exit 1; }

# ---------------------------------------------------------------
# Picture
# ---------------------------------------------------------------

$(LAYOUT_DIR)/2_place.png: $(LAYOUT_DIR)/2_place.def flow/picture.tcl
	$(call run_logged,DEF_FILE=$< IMAGE_FILE=$@ QT_QPA_PLATFORM=offscreen $(OPENROAD) -exit flow/picture.tcl,$(LAYOUT_DIR)/2_place_picture.log)

layout-picture: $(LAYOUT_DIR)/2_place.png
