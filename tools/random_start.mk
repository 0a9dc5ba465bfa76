# ---------------------------------------------------------------
# random_start.mk : bench runs from random register values
# ---------------------------------------------------------------

# SIM, SIM_THREADS, KIT_CELLS and KIT_SRAM come from tools/tools.mk. The
# simulator runs the level's top in two states from a drawn start and the
# bench around it in four.
RANDOM_START_DIR    ?= build/random_start
RANDOM_START_SEEDS  ?= $(shell seq 1 20)
RANDOM_START_CASES  ?= test=transform test=workload test=stalls,seed=1 test=stalls,seed=2 test=ring \
                       test=core_reset test=ring_reset test=resets_together test=load_range
RANDOM_START_LEVELS ?= irsina_ntt:rtl/files.f: irsina_ntt_b2:rtl/files_b2.f:IRSINA_NTT_B2
RANDOM_START_PATCH  ?=
RANDOM_START_PERIOD ?= $(if $(LEVEL_PERIOD),$(LEVEL_PERIOD),13.889)

# A converter whose valid flags have no reset must fail from these starts.
RANDOM_START_BAD        = tests/cases/random_start_no_reset.patch
RANDOM_START_BAD_SEEDS ?= 1 2 3
RANDOM_START_BAD_CASE  ?= test=transform
RANDOM_START_BAD_TEXT  ?= left the tile after only

# The bank write and macro clock checks are bound as in the bench runs.
# The macro model prints every access, which the logs leave out.
RANDOM_START_SIM = $(SIM) sim $(SIM_THREADS) --timescale 1ns/1ps -DFUNCTIONAL -DUNIT_DELAY= -DBANK_WRITE_CHECK \
                   -v $(KIT_CELLS)/primitives.v -v $(KIT_CELLS)/sky130_fd_sc_hd.v -v $(KIT_SRAM) \
                   tb/irsina_ntt_tb.sv tb/bank_write_check.sv tb/macro_clock_check.sv --top irsina_ntt_tb --seed 1
RANDOM_START_QUIET = grep -v -E '^ *[0-9]+ (Reading|Writing) '

.PHONY: random-start random-start-cases random-start-clock-cases

# Arguments: folder, seeds, cases, expected text (empty for passing runs),
# then for each level top:list:define. A run passes with exit 0 and
# BENCH PASS as its last line; with an expected text it passes only if it
# fails and its log holds the text.
define random_start_runs
	@failed=0; runs=0; start=$$(date +%s); \
	for level in $(5); do \
	    top=$${level%%:*}; rest=$${level#*:}; list=$${rest%%:*}; define=$${rest#*:}; \
	    out=$(1)/$$top; mkdir -p $$out; \
	    sources=$$(sed -e 's/#.*//' -e 's|//.*||' $$list); \
	    if [ -n "$(RANDOM_START_PATCH)" ]; then \
	        rm -rf $$out/variant; \
	        for source in $$sources; do mkdir -p $$out/variant/$$(dirname $$source); cp $$source $$out/variant/$$source; done; \
	        patch -s -p0 -d $$out/variant -i $(CURDIR)/$(RANDOM_START_PATCH) || { echo "$(RANDOM_START_PATCH) does not apply"; exit 1; }; \
	        sources=$$(for source in $$sources; do echo $$out/variant/$$source; done); \
	    fi; \
	    for seed in $(2); do for run in $(3); do \
	        log=$$out/$$run.start$$seed.log; \
	        $(RANDOM_START_SIM) --cache $$out/cache $${define:+-D$$define} $$sources \
	            --two-state=random:$$seed --two-state-module $$top \
	            $$(echo $$run | sed -e 's/^/+/' -e 's/,/ +/g') +period_ns=$(RANDOM_START_PERIOD) 2> $$log.err | $(RANDOM_START_QUIET) > $$log; \
	        status=$${PIPESTATUS[0]}; runs=$$((runs + 1)); \
	        last=$$(tail -n 1 $$log); \
	        if [ $$status -eq 0 ] && [ "$$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' $$log; then verdict=pass; else verdict=fail; fi; \
	        if [ -n "$(4)" ]; then \
	            if [ $$verdict = fail ] && grep -q -e "$(4)" $$log; then \
	                echo "$$top $$run start $$seed: failed as expected: $$(grep -m1 -e "$(4)" $$log)"; \
	            else \
	                echo "$$top $$run start $$seed: expected a failure with '$(4)', got $$verdict"; failed=$$((failed + 1)); \
	            fi; \
	        elif [ $$verdict = fail ]; then \
	            echo "$$top $$run start $$seed: FAIL $$(grep -h -m1 -e 'BENCH FAIL' -e 'ERROR' $$log $$log.err || echo "exit $$status, $$last")"; \
	            failed=$$((failed + 1)); \
	        fi; \
	    done; done; \
	done; \
	echo "$(1): $$runs runs in $$(( $$(date +%s) - start )) s"; \
	echo "random-start: $$((runs - failed)) passed, $$failed failed"; \
	test $$runs -gt 0 && test $$failed -eq 0
endef

random-start: SHELL = /bin/bash
random-start:
	$(call random_start_runs,$(RANDOM_START_DIR),$(RANDOM_START_SEEDS),$(RANDOM_START_CASES),,$(RANDOM_START_LEVELS))

random-start-cases: SHELL = /bin/bash
random-start-cases: RANDOM_START_PATCH = $(RANDOM_START_BAD)
random-start-cases:
	$(call random_start_runs,$(RANDOM_START_DIR)/cases,$(RANDOM_START_BAD_SEEDS),$(RANDOM_START_BAD_CASE),$(RANDOM_START_BAD_TEXT),$(RANDOM_START_LEVELS))

# A macro clock gate that follows the select alone must fail the macro
# clock check from these starts too (the low-power part's case).
RANDOM_START_CLOCK_BAD  ?= tests/cases/lp_gate_select_alone.patch
RANDOM_START_CLOCK_CASE ?= test=workload
RANDOM_START_CLOCK_TEXT ?= clock stopped after a selected edge

random-start-clock-cases: SHELL = /bin/bash
random-start-clock-cases: RANDOM_START_PATCH = $(RANDOM_START_CLOCK_BAD)
random-start-clock-cases:
	$(call random_start_runs,$(RANDOM_START_DIR)/clock_cases,$(RANDOM_START_BAD_SEEDS),$(RANDOM_START_CLOCK_CASE),$(RANDOM_START_CLOCK_TEXT),$(RANDOM_START_LEVELS))
