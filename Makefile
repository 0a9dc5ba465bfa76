# ---------------------------------------------------------------
# Makefile : irsina_ntt build, checks and sign-off
# ---------------------------------------------------------------

BUILD  ?= build
PYTHON ?= python3

include tools/tools.mk
include flow/flow.mk
include flow/stages_late.mk

SIGNOFF      ?= signoff
BASE_CONFIG   = signoff/irsina_ntt.toml
ECO_CONFIG    = signoff/irsina_ntt_eco.toml

.PHONY: ci model-check bench bench-signoff equiv-placed early unit-tests probing \
        signoff signoff-base signoff-eco own-checks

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
	$(SIGNOFF) run $(BASE_CONFIG) --only lock,design,bench,mutants --out $(BUILD)/signoff/ci_function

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
