# ---------------------------------------------------------------
# xstate.mk : four-state reset simulation of the netlists
# ---------------------------------------------------------------

# SIM, SIM_THREADS, SYNTH_TOP and SYNTH_NETLIST come from tools/tools.mk.
XSTATE_TOP      ?= $(SYNTH_TOP)
XSTATE_DIR      ?= $(BUILD)/xstate
XSTATE_NETLISTS ?= $(SYNTH_NETLIST) $(LAYOUT_DIR)/final.v
XSTATE_CELLS     = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/verilog
XSTATE_SRAM      = $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/verilog/sky130_sram_1kbyte_1rw1r_32x256_8.v

# The kit's models run without timing; flops start unknown.
XSTATE_SIM = $(SIM) sim $(SIM_THREADS) --top xstate_tb -DDUT_TOP=$(XSTATE_TOP) \
             -DFUNCTIONAL -DUNIT_DELAY= -nospecify --timescale 1ns/1ps \
             $(XSTATE_SRAM) $(XSTATE_CELLS)/primitives.v $(XSTATE_CELLS)/sky130_fd_sc_hd.v \
             tests/xstate/xstate_tb.sv

.PHONY: xstate xstate-cases

# The netlists are not rebuilt here; a missing one fails. Each passes only
# with exit 0 and the bench line XSTATE PASS.
xstate:
	@mkdir -p $(XSTATE_DIR)
	@failed=0; for netlist in $(XSTATE_NETLISTS); do \
	    if [ ! -f $$netlist ]; then echo "$$netlist: missing"; failed=1; continue; fi; \
	    log=$(XSTATE_DIR)/$$(basename $$netlist .v).log; \
	    $(XSTATE_SIM) $$netlist > $$log 2>&1; status=$$?; \
	    grep -E '^(xstate|XSTATE)' $$log | sed "s|^|$$(basename $$netlist): |"; \
	    if [ $$status -ne 0 ] || ! grep -q '^XSTATE PASS$$' $$log; then failed=1; fi; \
	done; test $$failed -eq 0

# tests/cases/xstate_*.py spoils a copy of the synthesized netlist; the bench
# must fail on it and name the port that its first line expects.
XSTATE_CASES = $(sort $(wildcard tests/cases/xstate_*.py))

xstate-cases:
	@mkdir -p $(XSTATE_DIR)/cases
	@test -f $(SYNTH_NETLIST) || { echo "$(SYNTH_NETLIST): missing"; exit 1; }
	@test -n "$(XSTATE_CASES)" || { echo "no four-state cases"; exit 1; }
	@for case in $(XSTATE_CASES); do \
	    name=$$(basename $$case .py); \
	    expect=$$(sed -n 's/^# expect: //p' $$case); \
	    $(PYTHON) $$case $(SYNTH_NETLIST) $(XSTATE_DIR)/cases/$$name.v || exit 1; \
	    $(XSTATE_SIM) $(XSTATE_DIR)/cases/$$name.v > $(XSTATE_DIR)/cases/$$name.log 2>&1; \
	    if grep -q '^XSTATE PASS$$' $(XSTATE_DIR)/cases/$$name.log; then \
	        echo "$$name: the bench passed a bad netlist"; exit 1; \
	    fi; \
	    if ! grep -q "^XSTATE FAIL $$expect" $(XSTATE_DIR)/cases/$$name.log; then \
	        echo "$$name: the bench failed without '$$expect'"; tail -n 5 $(XSTATE_DIR)/cases/$$name.log; exit 1; \
	    fi; \
	    echo "$$name: failed as expected: $$(grep -m1 "^XSTATE FAIL $$expect" $(XSTATE_DIR)/cases/$$name.log)"; \
	done
