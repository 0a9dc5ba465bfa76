# ---------------------------------------------------------------
# path_families.mk : placed timing and cell area by path family
# ---------------------------------------------------------------

# Included after flow/flow.mk, whose placed database and run_logged it
# takes. The functional constraints are read at the level's CORE_PERIOD
# and CORE_SETUP_UNCERTAINTY where its settings export them.
FAMILY_DIR    ?= $(BUILD)/path_families
FAMILY_LIST   ?= scripts/path_families.txt
FAMILY_INPUTS  = scripts/path_families.tcl scripts/path_families_table.py $(LAYOUT_FUNC_SDC) \
                 $(wildcard constraints/*.sdc) $(FLOW_LIBRARY)

FAMILY_CASES   = $(sort $(wildcard tests/cases/path_family_*.txt))

# $(1) family list, $(2) output folder
family_session = $(LAYOUT_ENV) FAMILY_DB=$(LAYOUT_DIR)/2_place.odb FAMILY_FLOORPLAN_DEF=$(LAYOUT_DIR)/1_floorplan.def \
                 FAMILY_SDC=$(LAYOUT_FUNC_SDC) FAMILY_LIST=$(1) FAMILY_REPORT=$(2)/path_families.txt \
                 FAMILY_PATHS=$(2)/worst_paths.txt $(PNR) -exit scripts/path_families.tcl

.PHONY: path-families path-families-cts path-families-routed path-families-eco path-families-cases

$(FAMILY_DIR)/path_families.rst: $(LAYOUT_DIR)/2_place.odb $(LAYOUT_DIR)/1_floorplan.def $(FAMILY_LIST) $(FAMILY_INPUTS)
	@mkdir -p $(FAMILY_DIR)
	@rm -f $(FAMILY_DIR)/path_families.txt $@
	$(call run_logged,$(call family_session,$(FAMILY_LIST),$(FAMILY_DIR)),$(FAMILY_DIR)/path_families.log)
	@grep -E '^(core_clk|family|cell area)' $(FAMILY_DIR)/path_families.log
	$(PYTHON) scripts/path_families_table.py --families $(FAMILY_LIST) --report $(FAMILY_DIR)/path_families.txt --out $@

path-families: $(FAMILY_DIR)/path_families.rst

# The same families on the routed base with its extracted parasitics and
# built clock tree, where the half-cycle read and the clock-gate enables
# are judged again
FAMILY_ROUTED_DIR ?= $(BUILD)/path_families_routed

$(FAMILY_ROUTED_DIR)/path_families.rst: $(LAYOUT_DIR)/final.odb $(LAYOUT_DIR)/final.slow.spef $(LAYOUT_DIR)/1_floorplan.def \
        $(FAMILY_LIST) $(FAMILY_INPUTS)
	@mkdir -p $(FAMILY_ROUTED_DIR)
	@rm -f $(FAMILY_ROUTED_DIR)/path_families.txt $@
	$(call run_logged,$(LAYOUT_ENV) FAMILY_DB=$(LAYOUT_DIR)/final.odb FAMILY_SPEF=$(LAYOUT_DIR)/final.slow.spef \
	    FAMILY_FLOORPLAN_DEF=$(LAYOUT_DIR)/1_floorplan.def FAMILY_SDC=$(LAYOUT_FUNC_SDC) FAMILY_LIST=$(FAMILY_LIST) \
	    FAMILY_REPORT=$(FAMILY_ROUTED_DIR)/path_families.txt FAMILY_PATHS=$(FAMILY_ROUTED_DIR)/worst_paths.txt \
	    $(PNR) -exit scripts/path_families.tcl,$(FAMILY_ROUTED_DIR)/path_families.log)
	@grep -E '^(core_clk|family|cell area)' $(FAMILY_ROUTED_DIR)/path_families.log
	$(PYTHON) scripts/path_families_table.py --families $(FAMILY_LIST) --report $(FAMILY_ROUTED_DIR)/path_families.txt --out $@

path-families-routed: $(FAMILY_ROUTED_DIR)/path_families.rst

# The same families on the ECO revision's routed database at ECO_PERIOD,
# for levels that have one
# After the tree and its repair, on placement estimates with the built
# clocks: the step between the placed and the routed tables
FAMILY_CTS_DIR ?= $(BUILD)/path_families_cts

$(FAMILY_CTS_DIR)/path_families.rst: $(LAYOUT_DIR)/3_cts.odb $(LAYOUT_DIR)/1_floorplan.def $(FAMILY_LIST) $(FAMILY_INPUTS)
	@mkdir -p $(FAMILY_CTS_DIR)
	@rm -f $(FAMILY_CTS_DIR)/path_families.txt $@
	$(call run_logged,$(LAYOUT_ENV) FAMILY_DB=$(LAYOUT_DIR)/3_cts.odb FAMILY_CLOCKS=built \
	    FAMILY_FLOORPLAN_DEF=$(LAYOUT_DIR)/1_floorplan.def FAMILY_SDC=$(LAYOUT_FUNC_SDC) FAMILY_LIST=$(FAMILY_LIST) \
	    FAMILY_REPORT=$(FAMILY_CTS_DIR)/path_families.txt FAMILY_PATHS=$(FAMILY_CTS_DIR)/worst_paths.txt \
	    $(PNR) -exit scripts/path_families.tcl,$(FAMILY_CTS_DIR)/path_families.log)
	@grep -E '^(core_clk|family|cell area)' $(FAMILY_CTS_DIR)/path_families.log
	$(PYTHON) scripts/path_families_table.py --families $(FAMILY_LIST) --report $(FAMILY_CTS_DIR)/path_families.txt --out $@

path-families-cts: $(FAMILY_CTS_DIR)/path_families.rst

FAMILY_ECO_DIR ?= $(BUILD)/path_families_eco

$(FAMILY_ECO_DIR)/path_families.rst: $(LAYOUT_DIR)/eco.odb $(LAYOUT_DIR)/eco.slow.spef $(LAYOUT_DIR)/1_floorplan.def \
        $(FAMILY_LIST) $(FAMILY_INPUTS)
	@mkdir -p $(FAMILY_ECO_DIR)
	@rm -f $(FAMILY_ECO_DIR)/path_families.txt $@
	$(call run_logged,$(LAYOUT_ENV) CORE_PERIOD=$(ECO_PERIOD) FAMILY_DB=$(LAYOUT_DIR)/eco.odb FAMILY_SPEF=$(LAYOUT_DIR)/eco.slow.spef \
	    FAMILY_FLOORPLAN_DEF=$(LAYOUT_DIR)/1_floorplan.def FAMILY_SDC=$(LAYOUT_FUNC_SDC) FAMILY_LIST=$(FAMILY_LIST) \
	    FAMILY_REPORT=$(FAMILY_ECO_DIR)/path_families.txt FAMILY_PATHS=$(FAMILY_ECO_DIR)/worst_paths.txt \
	    $(PNR) -exit scripts/path_families.tcl,$(FAMILY_ECO_DIR)/path_families.log)
	@grep -E '^(core_clk|family|cell area)' $(FAMILY_ECO_DIR)/path_families.log
	$(PYTHON) scripts/path_families_table.py --families $(FAMILY_LIST) --report $(FAMILY_ECO_DIR)/path_families.txt --out $@

path-families-eco: $(if $(call level_has,eco),$(FAMILY_ECO_DIR)/path_families.rst)
	@$(if $(call level_has,eco),true,echo "FAIL $(DESIGN_NAME) has no ECO revision"; exit 1)

# Each tests/cases/path_family_*.txt is a family list with one bad family.
# The generator must stop on it with the FAIL line of its expect line, and
# the table must refuse the good report for the case's family.
path-families-cases: $(FAMILY_DIR)/path_families.rst $(FAMILY_INPUTS)
	@test -n "$(FAMILY_CASES)" || { echo "no path family cases"; exit 1; }
	@for case in $(FAMILY_CASES); do \
	    name=$$(basename $$case .txt); \
	    folder=$(FAMILY_DIR)/cases/$$name; \
	    rm -rf $$folder; mkdir -p $$folder; \
	    expect=$$(sed -n 's/^# expect: //p' $$case); \
	    test -n "$$expect" || { echo "$$name: no expect line"; exit 1; }; \
	    if $(call family_session,$$case,$$folder) > $$folder/path_families.log 2>&1; then \
	        echo "$$name: the generator passed a bad family list"; exit 1; \
	    fi; \
	    if ! grep -q -F "FAIL $$expect" $$folder/path_families.log; then \
	        echo "$$name: the generator failed without '$$expect'"; tail -n 20 $$folder/path_families.log; exit 1; \
	    fi; \
	    echo "$$name: failed as expected: $$(grep -m1 -F "FAIL $$expect" $$folder/path_families.log)"; \
	    if $(PYTHON) scripts/path_families_table.py --families $$case --report $(FAMILY_DIR)/path_families.txt \
	        --out $$folder/path_families.rst > $$folder/table.log 2>&1; then \
	        echo "$$name: the table passed a family without results"; exit 1; \
	    fi; \
	    grep -q '^FAIL no result for families' $$folder/table.log || { cat $$folder/table.log; exit 1; }; \
	    echo "$$name: table failed as expected: $$(cat $$folder/table.log)"; \
	done
