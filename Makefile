# ---------------------------------------------------------------
# Makefile : irsina_ntt build, checks and sign-off
# ---------------------------------------------------------------

BUILD  ?= build
PYTHON ?= python3

# The kit's installation and the flow's platform files, where the
# environment does not name them
PDK_ROOT  ?= /opt/pdk
FLOW_HOME ?= /opt/orfs/flow
export PDK_ROOT FLOW_HOME

include tools/tools.mk
include flow/flow.mk
include flow/stages_late.mk
include tools/xstate.mk
include flow/handoff.mk
include flow/clock_tree.mk

SIGNOFF      ?= signoff
BASE_CONFIG   = signoff/irsina_ntt.toml
ECO_CONFIG    = signoff/irsina_ntt_eco.toml

.PHONY: ci model-check bench bench-signoff equiv-placed early probing signoff \
        signoff-base signoff-eco own-checks check-shares check-shares-cases scan-shift \
        scan-shift-cases check-latency check-latency-cases check-macro-resets check-macro-resets-cases \
        eco-frozen-cases correlation

# ---------------------------------------------------------------
# Reference model
# ---------------------------------------------------------------

model-check:
	$(PYTHON) model/check_model.py

# ---------------------------------------------------------------
# Testbench
# ---------------------------------------------------------------

bench:
	tb/run_bench.sh

bench-signoff:
	$(SIGNOFF) run $(BASE_CONFIG) --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff/ci_function

# ---------------------------------------------------------------
# Placed design: equivalence and early sign-off
# ---------------------------------------------------------------

equiv-placed: $(LAYOUT_DIR)/2_place.odb
	$(MAKE) --no-print-directory equiv EQUIV_NETLIST=$(LAYOUT_DIR)/2_place.v EQUIV_DIR=$(BUILD)/equiv_placed

early: $(LAYOUT_DIR)/2_place.odb
	$(SIGNOFF) run $(BASE_CONFIG) --early $(LAYOUT_DIR)/2_place.def --out $(BUILD)/signoff/ci_early

# ---------------------------------------------------------------
# Continuous integration
# ---------------------------------------------------------------

ci: model-check bench-signoff place equiv-placed early check-floorplan check-floorplan-cases
	@echo "ci: all checks passed"

# ---------------------------------------------------------------
# Own checks: what the sign-off command does not measure
# ---------------------------------------------------------------

CHECKS_DIR = $(BUILD)/checks

check-shares: $(SYNTH_NETLIST) $(LAYOUT_DIR)/final.v
	$(PYTHON) scripts/check_shares.py --work $(CHECKS_DIR)/shares_synth $(SYNTH_NETLIST)
	$(PYTHON) scripts/check_shares.py --work $(CHECKS_DIR)/shares_final $(LAYOUT_DIR)/final.v

check-shares-cases: $(SYNTH_NETLIST)
	@mkdir -p $(CHECKS_DIR)/cases
	$(PYTHON) tests/cases/share_joined_gate.py $(SYNTH_NETLIST) $(CHECKS_DIR)/cases/share_joined_gate.v
	$(PYTHON) scripts/check_shares.py --work $(CHECKS_DIR)/shares_joined --expect-fail "joins share 0" $(CHECKS_DIR)/cases/share_joined_gate.v
	$(PYTHON) scripts/check_shares.py --work $(CHECKS_DIR)/shares_no_remask --variant tests/cases/dom_no_remask.patch --expect-fail "two unremasked"

scan-shift: $(LAYOUT_DIR)/final.v
	$(PYTHON) scripts/scan_shift.py --netlist $(LAYOUT_DIR)/final.v --chains $(LAYOUT_DIR)/scan_chains.txt \
	    --work $(CHECKS_DIR)/scan --threads $(THREADS)

scan-shift-cases: $(LAYOUT_DIR)/final.v
	@mkdir -p $(CHECKS_DIR)/cases
	$(PYTHON) tests/cases/scan_skipped_flop.py $(LAYOUT_DIR)/final.v $(LAYOUT_DIR)/scan_chains.txt $(CHECKS_DIR)/cases/scan_skipped_flop.v
	$(PYTHON) scripts/scan_shift.py --netlist $(CHECKS_DIR)/cases/scan_skipped_flop.v --chains $(LAYOUT_DIR)/scan_chains.txt \
	    --work $(CHECKS_DIR)/scan_skipped --threads $(THREADS) --expect-fail "measured length"

check-latency: $(SYNTH_NETLIST)
	$(PYTHON) scripts/check_latency.py --netlist $(SYNTH_NETLIST) --work $(CHECKS_DIR)/latency

check-latency-cases: $(SYNTH_NETLIST)
	@mkdir -p $(CHECKS_DIR)/cases
	$(PYTHON) scripts/check_latency.py --variant tests/cases/lat_writeback_stages.patch --only bench \
	    --work $(CHECKS_DIR)/latency_writeback --expect-fail latency_butterfly_cycles
	$(PYTHON) scripts/check_latency.py --variant tests/cases/lat_converter_step.patch --only bench \
	    --work $(CHECKS_DIR)/latency_converter --expect-fail latency_converter_steps
	$(PYTHON) tests/cases/lat_write_stage.py $(SYNTH_NETLIST) $(CHECKS_DIR)/cases/lat_write_stage.v
	$(PYTHON) scripts/check_latency.py --netlist $(CHECKS_DIR)/cases/lat_write_stage.v --only netlist \
	    --work $(CHECKS_DIR)/latency_write_stage --expect-fail write_path_registers

check-macro-resets: $(SYNTH_NETLIST) $(LAYOUT_DIR)/final.v
	$(PYTHON) scripts/check_macro_resets.py $(SYNTH_NETLIST)
	$(PYTHON) scripts/check_macro_resets.py $(LAYOUT_DIR)/final.v

check-macro-resets-cases: $(SYNTH_NETLIST)
	@mkdir -p $(CHECKS_DIR)/cases
	$(PYTHON) tests/cases/reset_async_address.py $(SYNTH_NETLIST) $(CHECKS_DIR)/cases/reset_async_address.v
	$(PYTHON) scripts/check_macro_resets.py $(CHECKS_DIR)/cases/reset_async_address.v \
	    --expect-fail "asynchronous reset behind memory control"

probing:
	tests/probing/run_probing.sh

# The ECO's comparison with the base's grid, macros and clock root must stop
# on a database with a macro moved, a met4 strap shortened or the clock
# root resized.
ECO_SPOILS = macro strap root

eco-frozen-cases: $(LAYOUT_DIR)/eco.odb
	@mkdir -p $(CHECKS_DIR)/cases
	@for spoil in $(ECO_SPOILS); do \
	    log=$(CHECKS_DIR)/cases/eco_frozen_$$spoil.log; \
	    if ECO_SPOIL=$$spoil ECO_DB=$(LAYOUT_DIR)/eco.odb ECO_BASE_RECORD=$(LAYOUT_DIR)/eco_base_record.txt \
	        $(PNR) -exit tests/cases/eco_frozen_spoiled.tcl > $$log 2>&1; then \
	        echo "eco_frozen_$$spoil: the comparison passed a spoiled database"; exit 1; fi; \
	    grep -q 'frozen objects of the base differ' $$log || \
	        { tail -n 20 $$log; echo "eco_frozen_$$spoil: failed for another reason"; exit 1; }; \
	    echo "eco_frozen_$$spoil: failed as expected: $$(grep -m1 'base only' $$log)"; \
	done

own-checks: model-check check-floorplan check-floorplan-cases check-shares check-shares-cases \
            check-latency check-latency-cases check-macro-resets check-macro-resets-cases xstate xstate-cases \
            scan-shift scan-shift-cases probing eco-frozen-cases clock-tree clock-tree-cases \
            clock-slew clock-slew-cases
	@echo "own checks: all passed"

# ---------------------------------------------------------------
# Sign-off: every level from a clean checkout to GDS, ECO included,
# then the hand-off folders of both revisions
# ---------------------------------------------------------------

# SIGNOFF_RECORD=--record renews runs/signoff.csv from both runs.
SIGNOFF_RECORD ?=

signoff-base: final
	$(SIGNOFF) run $(BASE_CONFIG) -j $(PNR_THREADS) $(SIGNOFF_RECORD) --out $(BUILD)/signoff/irsina_ntt

signoff-eco: eco
	$(SIGNOFF) run $(ECO_CONFIG) -j $(PNR_THREADS) $(SIGNOFF_RECORD) --out $(BUILD)/signoff/irsina_ntt-eco

# The flow's routed slack beside the sign-off's, for both revisions
correlation:
	$(PYTHON) scripts/correlation.py \
	    --revision irsina_ntt $(LAYOUT_DIR)/final $(BUILD)/signoff/irsina_ntt/report.json \
	    --revision irsina_ntt-eco $(LAYOUT_DIR)/eco $(BUILD)/signoff/irsina_ntt-eco/report.json \
	    --out $(BUILD)/correlation.txt

# The two revisions' sign-off runs go side by side.
signoff: final eco
	status=0; \
	$(MAKE) --no-print-directory -k -j2 signoff-base signoff-eco || status=1; \
	$(MAKE) --no-print-directory correlation || status=1; \
	$(MAKE) --no-print-directory -k own-checks || status=1; \
	$(MAKE) --no-print-directory -j3 handoff handoff-cases || status=1; \
	exit $$status
