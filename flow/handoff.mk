# ---------------------------------------------------------------
# handoff.mk : hand-off folders of both revisions and their checks
# ---------------------------------------------------------------

# Included after flow/stages_late.mk, whose routed views and ECO_PERIOD it
# takes on, so a stale view is rebuilt by its own rule first. PNR comes
# from tools/tools.mk.
HANDOFF_DIR       ?= $(BUILD)/handoff
HANDOFF_CASES_DIR ?= $(BUILD)/handoff_cases
HANDOFF_CHECKS     = $(HANDOFF_DIR)/checks
HANDOFF_THREADS   ?= 1
STA               ?= sta

BASE_REVISION     = $(DESIGN_NAME)
ECO_REVISION      = $(DESIGN_NAME)-eco
METAL_REVISION    = $(DESIGN_NAME)-metal
HANDOFF_REVISIONS = $(foreach revision,$(LEVEL_REVISIONS),$(HANDOFF_NAME_$(revision)))
HANDOFF_NAME_base  = $(BASE_REVISION)
HANDOFF_NAME_eco   = $(ECO_REVISION)
HANDOFF_NAME_metal = $(METAL_REVISION)

# Every revision's views keep the level's module name, which the checks
# link; the scan modes clock core_clk at their own 50 ns.
HANDOFF_MODULE      = $(SYNTH_TOP)
HANDOFF_TEST_PERIOD = 50.0
HANDOFF_BASE_TITLE ?= base revision at 72 MHz
HANDOFF_MODES     = func shift capture
HANDOFF_CORNERS   = ss_100C_1v60 ff_n40C_1v95 tt_025C_1v80

# Each revision: layout prefix, make target, sign-off configuration,
# core_clk period and title
HANDOFF_LAYOUT_$(BASE_REVISION) = final
HANDOFF_TARGET_$(BASE_REVISION) = $(strip $(LEVEL_ARGUMENT) final)
HANDOFF_CONFIG_$(BASE_REVISION) = $(BASE_CONFIG)
HANDOFF_PERIOD_$(BASE_REVISION) = $(LEVEL_PERIOD)
HANDOFF_TITLE_$(BASE_REVISION)  = $(HANDOFF_BASE_TITLE)

HANDOFF_LAYOUT_$(ECO_REVISION)  = eco
HANDOFF_TARGET_$(ECO_REVISION)  = $(strip $(LEVEL_ARGUMENT) eco)
HANDOFF_CONFIG_$(ECO_REVISION)  = $(ECO_CONFIG)
HANDOFF_PERIOD_$(ECO_REVISION)  = $(ECO_PERIOD)
HANDOFF_TITLE_$(ECO_REVISION)   = ECO revision at 75 MHz

HANDOFF_LAYOUT_$(METAL_REVISION) = metal
HANDOFF_TARGET_$(METAL_REVISION) = $(strip $(LEVEL_ARGUMENT) metal)
HANDOFF_CONFIG_$(METAL_REVISION) = $(METAL_CONFIG)
HANDOFF_PERIOD_$(METAL_REVISION) = $(ECO_PERIOD)
HANDOFF_TITLE_$(METAL_REVISION)  = metal-only change at 75 MHz

# The flow's corner suffixes by the kit's corner names
HANDOFF_FLOW_ss_100C_1v60 = slow
HANDOFF_FLOW_ff_n40C_1v95 = fast
HANDOFF_FLOW_tt_025C_1v80 = typ

# Each revision reads its constraints at its own period and the level's
# setup uncertainty, whatever the caller's environment holds, and its
# checks link the level's module. $(1) revision
handoff_env = env -u CORE_PERIOD -u CORE_SETUP_UNCERTAINTY CORE_PERIOD=$(HANDOFF_PERIOD_$(1)) \
              $(if $(LEVEL_SETUP_UNCERTAINTY),CORE_SETUP_UNCERTAINTY=$(LEVEL_SETUP_UNCERTAINTY)) \
              HANDOFF_MODULE=$(HANDOFF_MODULE) THREADS=$(HANDOFF_THREADS)

# The core_clk period that a mode's view of a revision must carry.
# $(1) revision, $(2) mode
handoff_core_period = $(if $(filter func,$(2)),$(HANDOFF_PERIOD_$(1)),$(HANDOFF_TEST_PERIOD))

HANDOFF_STA = $(STA) -no_init -no_splash -threads $(HANDOFF_THREADS) -exit

define handoff_session
	@echo "handoff: $(2)"
	@$(1) > $(2) 2>&1 || { tail -n 20 $(2); echo "handoff: failed, see $(2)"; exit 1; }
endef

.PHONY: handoff handoff-cases

# ---------------------------------------------------------------
# One revision
# ---------------------------------------------------------------

define handoff_revision
$(1)_FOLDER  = $(HANDOFF_DIR)/$(1)
$(1)_SOURCE  = $(LAYOUT_DIR)/$(HANDOFF_LAYOUT_$(1))
$(1)_COPIES  = $$(addprefix $$($(1)_FOLDER)/$(1).,gds lef v pg.v)
$(1)_VIEWS   = $$($(1)_COPIES) $$(foreach corner,$(HANDOFF_CORNERS),$$($(1)_FOLDER)/$(1).$$(corner).spef \
                   $$($(1)_FOLDER)/$(1).$$(corner).lib)
$(1)_SDC     = $$(foreach mode,$(HANDOFF_MODES),$$($(1)_FOLDER)/$(1).$$(mode).sdc)
$(1)_PROJECT = $$(foreach mode,$(HANDOFF_MODES),$(HANDOFF_CHECKS)/sdc/$(1).$$(mode).project.txt)
$(1)_WRITTEN = $$(foreach mode,$(HANDOFF_MODES),$(HANDOFF_CHECKS)/sdc/$(1).$$(mode).flat.txt)
$(1)_FLAT    = $$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_CHECKS)/liberty/$(1).$$(corner).flat.txt)
$(1)_VIEW    = $$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_CHECKS)/liberty/$(1).$$(corner).view.txt)

# Views as the flow wrote them
$$($(1)_COPIES): $$($(1)_FOLDER)/$(1).%: $$($(1)_SOURCE).%
	@mkdir -p $$(dir $$@)
	cp $$< $$@

# Each mode's constraints, read on the routed netlist with its parasitics
# in the plain timer and written out flat
$$($(1)_SDC): $$($(1)_FOLDER)/$(1).%.sdc: constraints/irsina_ntt_%.sdc $$($(1)_SOURCE).v \
        $$(addprefix $$($(1)_SOURCE).,slow.spef fast.spef typ.spef) $(wildcard constraints/*.sdc) \
        scripts/handoff_sdc.tcl flow/settings.tcl flow/settings_late.tcl
	@mkdir -p $$(dir $$@) $(HANDOFF_CHECKS)/sdc
	$$(call handoff_session,$$(call handoff_env,$(1)) HANDOFF_LAYOUT=$$($(1)_SOURCE) HANDOFF_MODE_SDC=$$< \
	    HANDOFF_SDC=$$@ $(HANDOFF_STA) scripts/handoff_sdc.tcl,$(HANDOFF_CHECKS)/sdc/$(1).$$*.write.log)

# Each mode timed in a plain timer with the project's SDC and with the
# written one
$$($(1)_PROJECT): $(HANDOFF_CHECKS)/sdc/$(1).%.project.txt: constraints/irsina_ntt_%.sdc $$($(1)_VIEWS) \
        $(wildcard constraints/*.sdc) scripts/handoff_sdc_check.tcl
	@mkdir -p $$(dir $$@)
	$$(call handoff_session,$$(call handoff_env,$(1)) HANDOFF_FOLDER=$$($(1)_FOLDER) HANDOFF_REVISION=$(1) \
	    HANDOFF_MODE=$$* HANDOFF_CORE_PERIOD=$$(call handoff_core_period,$(1),$$*) \
	    HANDOFF_CHECK_SDC=$$< HANDOFF_CHECK_PROJECT=1 HANDOFF_CHECK_RESULT=$$@ \
	    $(HANDOFF_STA) scripts/handoff_sdc_check.tcl,$$(basename $$@).log)

$$($(1)_WRITTEN): $(HANDOFF_CHECKS)/sdc/$(1).%.flat.txt: $$($(1)_FOLDER)/$(1).%.sdc $$($(1)_VIEWS) \
        scripts/handoff_sdc_check.tcl
	@mkdir -p $$(dir $$@)
	$$(call handoff_session,env -u CORE_PERIOD -u CORE_SETUP_UNCERTAINTY THREADS=$(HANDOFF_THREADS) \
	    HANDOFF_FOLDER=$$($(1)_FOLDER) HANDOFF_MODULE=$(HANDOFF_MODULE) HANDOFF_REVISION=$(1) HANDOFF_MODE=$$* \
	    HANDOFF_CORE_PERIOD=$$(call handoff_core_period,$(1),$$*) HANDOFF_CHECK_SDC=$$< HANDOFF_CHECK_RESULT=$$@ \
	    $(HANDOFF_STA) scripts/handoff_sdc_check.tcl,$$(basename $$@).log)

# Port arcs at each corner, flat and through the view
$$($(1)_FLAT) $$($(1)_VIEW): $(HANDOFF_CHECKS)/liberty/$(1).%.txt: $$($(1)_VIEWS) $$($(1)_FOLDER)/$(1).func.sdc \
        scripts/liberty_check.tcl
	@mkdir -p $$(dir $$@)
	$$(call handoff_session,env THREADS=$(HANDOFF_THREADS) HANDOFF_FOLDER=$$($(1)_FOLDER) HANDOFF_REVISION=$(1) \
	    HANDOFF_MODULE=$(HANDOFF_MODULE) HANDOFF_CORNER=$$(basename $$*) LIBERTY_DESIGN=$$(subst .,,$$(suffix $$*)) \
	    LIBERTY_RESULT=$$@ \
	    $(HANDOFF_STA) scripts/liberty_check.tcl,$$(basename $$@).log)

# README, sign-off configuration and manifest, once both checks pass
$$($(1)_FOLDER)/MANIFEST.txt: $$($(1)_VIEWS) $$($(1)_SDC) $$($(1)_SOURCE).def $(HANDOFF_CHECKS)/sdc.pass \
        $(HANDOFF_CHECKS)/liberty.pass $(wildcard signoff/*.toml) scripts/handoff_manifest.py
	$(PYTHON) scripts/handoff_manifest.py --folder $$($(1)_FOLDER) --revision $(1) \
	    --title "$(HANDOFF_TITLE_$(1))" --period $(HANDOFF_PERIOD_$(1)) --layout $$($(1)_SOURCE) \
	    --target "$(HANDOFF_TARGET_$(1))" --config $(HANDOFF_CONFIG_$(1)) \
	    --record $(BUILD)/signoff/$(1)/report.json --checks $(HANDOFF_CHECKS)
endef

# Parasitics and Liberty views under the kit's corner names
define handoff_corner
$$($(1)_FOLDER)/$(1).$(2).spef: $$($(1)_SOURCE).$(HANDOFF_FLOW_$(2)).spef
	@mkdir -p $$(dir $$@)
	cp $$< $$@

$$($(1)_FOLDER)/$(1).$(2).lib: $$($(1)_SOURCE).$(HANDOFF_FLOW_$(2)).lib
	@mkdir -p $$(dir $$@)
	cp $$< $$@
endef

$(foreach revision,$(HANDOFF_REVISIONS),$(eval $(call handoff_revision,$(revision))))
$(foreach revision,$(HANDOFF_REVISIONS),$(foreach corner,$(HANDOFF_CORNERS), \
    $(eval $(call handoff_corner,$(revision),$(corner)))))

# PNR carries the thread count of the layout; these sessions are light.
$(foreach revision,$(HANDOFF_REVISIONS),$($(revision)_SDC)): PNR_THREADS = $(HANDOFF_THREADS)

# ---------------------------------------------------------------
# Checks over both revisions
# ---------------------------------------------------------------

HANDOFF_SDC_RESULTS = $(foreach revision,$(HANDOFF_REVISIONS),$($(revision)_PROJECT) $($(revision)_WRITTEN))
HANDOFF_LIBERTY_PAIRS = $(foreach revision,$(HANDOFF_REVISIONS),$(foreach corner,$(HANDOFF_CORNERS), \
                          $(HANDOFF_CHECKS)/liberty/$(revision).$(corner).flat.txt:$(HANDOFF_CHECKS)/liberty/$(revision).$(corner).view.txt))

# The pass files are written only when a check passes, so that a failed
# check runs again.
$(HANDOFF_CHECKS)/sdc.pass: $(HANDOFF_SDC_RESULTS) scripts/handoff_sdc_check.py
	$(PYTHON) scripts/handoff_sdc_check.py --project $(HANDOFF_CHECKS)/sdc --flat $(HANDOFF_CHECKS)/sdc \
	    --written $(HANDOFF_DIR) $(addprefix --revision ,$(HANDOFF_REVISIONS)) $(addprefix --mode ,$(HANDOFF_MODES)) \
	    --report $(HANDOFF_DIR)/sdc_check.rst
	touch $@

$(HANDOFF_CHECKS)/liberty.pass: $(subst :, ,$(HANDOFF_LIBERTY_PAIRS)) scripts/liberty_check.py
	$(PYTHON) scripts/liberty_check.py $(HANDOFF_LIBERTY_PAIRS) --report $(HANDOFF_DIR)/liberty_check.rst
	touch $@

handoff: $(foreach revision,$(HANDOFF_REVISIONS),$(HANDOFF_DIR)/$(revision)/MANIFEST.txt)
	@echo "handoff: $(words $(HANDOFF_REVISIONS)) revisions written to $(HANDOFF_DIR)"

# ---------------------------------------------------------------
# Bad inputs
# ---------------------------------------------------------------

HANDOFF_CASE_LIB = $(HANDOFF_CASES_DIR)/$(BASE_REVISION).ss_100C_1v60.scaled.lib
HANDOFF_CASE_SDC = $(HANDOFF_CASES_DIR)/$(BASE_REVISION)/$(BASE_REVISION).func.sdc

# A view with one setup table scaled must fail the Liberty check, and a
# written SDC without its late derate must fail the SDC check.
handoff-cases: $($(BASE_REVISION)_VIEWS) $($(BASE_REVISION)_SDC) $(HANDOFF_CHECKS)/liberty/$(BASE_REVISION).ss_100C_1v60.flat.txt \
        $(HANDOFF_CHECKS)/sdc/$(BASE_REVISION).func.project.txt
	@mkdir -p $(HANDOFF_CASES_DIR)/$(BASE_REVISION)
	$(PYTHON) tests/cases/liberty_scaled_arc.py $($(BASE_REVISION)_FOLDER)/$(BASE_REVISION).ss_100C_1v60.lib $(HANDOFF_CASE_LIB)
	$(call handoff_session,env THREADS=$(HANDOFF_THREADS) HANDOFF_FOLDER=$($(BASE_REVISION)_FOLDER) HANDOFF_REVISION=$(BASE_REVISION) \
	    HANDOFF_MODULE=$(HANDOFF_MODULE) HANDOFF_CORNER=ss_100C_1v60 LIBERTY_DESIGN=view LIBERTY_VIEW=$(HANDOFF_CASE_LIB) \
	    LIBERTY_RESULT=$(HANDOFF_CASES_DIR)/$(BASE_REVISION).ss_100C_1v60.view.txt \
	    $(HANDOFF_STA) scripts/liberty_check.tcl,$(HANDOFF_CASES_DIR)/$(BASE_REVISION).ss_100C_1v60.view.log)
	$(PYTHON) scripts/liberty_check.py --expect-fail "outside the tolerance" \
	    $(HANDOFF_CHECKS)/liberty/$(BASE_REVISION).ss_100C_1v60.flat.txt:$(HANDOFF_CASES_DIR)/$(BASE_REVISION).ss_100C_1v60.view.txt \
	    --report $(HANDOFF_CASES_DIR)/liberty_check.rst
	$(PYTHON) tests/cases/handoff_sdc_no_derate.py $($(BASE_REVISION)_FOLDER)/$(BASE_REVISION).func.sdc $(HANDOFF_CASE_SDC)
	$(call handoff_session,env -u CORE_PERIOD -u CORE_SETUP_UNCERTAINTY THREADS=$(HANDOFF_THREADS) \
	    HANDOFF_FOLDER=$($(BASE_REVISION)_FOLDER) HANDOFF_MODULE=$(HANDOFF_MODULE) HANDOFF_REVISION=$(BASE_REVISION) \
	    HANDOFF_MODE=func HANDOFF_CORE_PERIOD=$(HANDOFF_PERIOD_$(BASE_REVISION)) HANDOFF_CHECK_SDC=$(HANDOFF_CASE_SDC) \
	    HANDOFF_CHECK_RESULT=$(HANDOFF_CASES_DIR)/$(BASE_REVISION).func.flat.txt \
	    $(HANDOFF_STA) scripts/handoff_sdc_check.tcl,$(HANDOFF_CASES_DIR)/$(BASE_REVISION).func.flat.log)
	$(PYTHON) scripts/handoff_sdc_check.py --expect-fail "slack differs" --project $(HANDOFF_CHECKS)/sdc \
	    --flat $(HANDOFF_CASES_DIR) --written $(HANDOFF_CASES_DIR) --revision $(BASE_REVISION) --mode func \
	    --report $(HANDOFF_CASES_DIR)/sdc_check.rst
	$(PYTHON) tests/cases/handoff_sdc_period.py $($(BASE_REVISION)_FOLDER)/$(BASE_REVISION).func.sdc \
	    $(HANDOFF_CASES_DIR)/period/$(BASE_REVISION).func.sdc
	@if env -u CORE_PERIOD -u CORE_SETUP_UNCERTAINTY THREADS=$(HANDOFF_THREADS) HANDOFF_FOLDER=$($(BASE_REVISION)_FOLDER) \
	    HANDOFF_MODULE=$(HANDOFF_MODULE) HANDOFF_REVISION=$(BASE_REVISION) HANDOFF_MODE=func \
	    HANDOFF_CORE_PERIOD=$(HANDOFF_PERIOD_$(BASE_REVISION)) HANDOFF_CHECK_SDC=$(HANDOFF_CASES_DIR)/period/$(BASE_REVISION).func.sdc \
	    HANDOFF_CHECK_RESULT=$(HANDOFF_CASES_DIR)/period/$(BASE_REVISION).func.flat.txt \
	    $(HANDOFF_STA) scripts/handoff_sdc_check.tcl > $(HANDOFF_CASES_DIR)/period/$(BASE_REVISION).func.flat.log 2>&1; then \
	    echo "handoff-cases: a view written at another period passed"; exit 1; fi
	@grep -q '^FAIL .*core_clk period' $(HANDOFF_CASES_DIR)/period/$(BASE_REVISION).func.flat.log || \
	    { tail -n 20 $(HANDOFF_CASES_DIR)/period/$(BASE_REVISION).func.flat.log; \
	      echo "handoff-cases: the view at another period failed for another reason"; exit 1; }
	@echo "handoff-cases: failed as expected: $$(grep -m1 '^FAIL' $(HANDOFF_CASES_DIR)/period/$(BASE_REVISION).func.flat.log)"
