# ---------------------------------------------------------------
# metal.mk : twiddles-loaded metal ECO, sources, synthesis and checks
# ---------------------------------------------------------------

# The patched tile is built in a fixed folder, so sub-makes that move
# BUILD there find the same paths.
METAL_DIR     = build/metal
METAL_SRC     = $(METAL_DIR)/src
METAL_PATCH   = eco/twiddles_loaded.patch
METAL_LIST    = $(METAL_SRC)/files.f
METAL_DESIGN  = designs/irsina_ntt_metal.json
METAL_SYNTH   = $(METAL_DIR)/synth
METAL_NETLIST = $(METAL_SYNTH)/irsina_ntt.synth.v
METAL_ECO_V   = build/layout/eco.v

METAL_RTL    = $(shell sed -e 's/[\#].*//' -e 's|//.*||' rtl/files.f)
METAL_TB     = tb/irsina_ntt_tb.sv tb/bank_write_check.sv tb/macro_clock_check.sv tb/run_bench.sh
METAL_DATA   = $(wildcard tests/cases/*.hex)
METAL_INPUTS = $(METAL_PATCH) rtl/files.f $(METAL_RTL) $(METAL_TB) $(METAL_DATA)

.PHONY: metal-sources metal-synth metal-bench metal-bench-cases metal-trace-unpatched metal-trace-cases

# ---------------------------------------------------------------
# Patched sources
# ---------------------------------------------------------------

# The bench script runs from the folder above its own, so the copy holds
# the vectors too. The patch stops on any hunk whose context differs or
# that was applied already.
metal_tree = rm -rf $(1) && mkdir -p $(1)/rtl $(1)/tb $(1)/tests/cases && \
             cp rtl/files.f $(METAL_RTL) $(1)/rtl/ && cp $(METAL_TB) $(1)/tb/ && cp $(METAL_DATA) $(1)/tests/cases/ && \
             patch -p0 -s --forward --fuzz=0 --no-backup-if-mismatch --reject-file=- -d $(1) -i $(CURDIR)/$(2)

$(METAL_DIR)/src.stamp: $(METAL_INPUTS) FORCE
	@mkdir -p $(dir $@)
	@md5sum $(METAL_INPUTS) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(METAL_LIST): $(METAL_DIR)/src.stamp
	$(call metal_tree,$(METAL_SRC),$(METAL_PATCH)) || { echo "metal-sources: $(METAL_PATCH) does not apply cleanly"; exit 1; }
	sed -e 's/[#].*//' -e 's|//.*||' -e '/^[[:space:]]*$$/d' -e 's|^|$(METAL_SRC)/|' rtl/files.f > $@
	@echo "metal-sources: $$(grep -c . $@) files in $@"

metal-sources: $(METAL_LIST)

# ---------------------------------------------------------------
# Synthesis
# ---------------------------------------------------------------

metal-synth: $(METAL_LIST)
	$(MAKE) --no-print-directory synth BUILD=$(METAL_DIR) RTL_LIST=$(METAL_LIST) SYNTH_DIR=$(METAL_SYNTH)

# ---------------------------------------------------------------
# Testbench
# ---------------------------------------------------------------

# Every run of the revision's design file, each plusargs entry as one case
METAL_RUNS = $(PYTHON) -c "import json, shlex; print(' '.join(shlex.quote(a) for a in json.load(open('$(METAL_DESIGN)'))['bench']['plusargs']))"

metal-bench: $(METAL_LIST)
	runs=$$($(METAL_RUNS)) && test -n "$$runs" || { echo "metal-bench: no bench runs in $(METAL_DESIGN)"; exit 1; }; \
	eval "set -- $$runs"; \
	BENCH_SIZE=4 BENCH_DIR=$(CURDIR)/$(METAL_DIR)/bench $(METAL_SRC)/tb/run_bench.sh 13.889 "$$@"

# The patched bench must fail on the released RTL, whose flag reads 0, and
# on each variant below, applied to the patched tree: a flag that a
# LOAD_TWIDDLE never clears, a copy through two more ring flops, an
# in-reset flag taken from the pin and a ring node that parses without
# its idle cycle.
METAL_CASES_DIR = $(METAL_DIR)/cases
METAL_VARIANTS  = never_cleared slow_copy reset_flag_from_pin no_idle

METAL_VARIANT_never_cleared       = -p0 -i $(CURDIR)/tests/cases/metal_twiddles_never_cleared.patch
METAL_VARIANT_slow_copy           = -p0 -i $(CURDIR)/tests/cases/metal_twiddles_slow_copy.patch
METAL_VARIANT_reset_flag_from_pin = -p0 -i $(CURDIR)/tests/cases/metal_twiddles_reset_flag_from_pin.patch
METAL_VARIANT_no_idle             = -p1 -i $(CURDIR)/tests/cases/ctl_ring_node_no_idle.patch

METAL_EXPECT_never_cleared       = twiddles loaded flag 1, expected 0
METAL_EXPECT_slow_copy           = STATUS twiddles loaded flag
METAL_EXPECT_reset_flag_from_pin = at the first ring edge after a core reset
METAL_EXPECT_no_idle             = header taken at the third ring edge

define metal_variant
$(call metal_tree,$(METAL_CASES_DIR)/$(1)/src,$(METAL_PATCH))
patch -s --forward --fuzz=0 --no-backup-if-mismatch --reject-file=- -d $(METAL_CASES_DIR)/$(1)/src $(METAL_VARIANT_$(1))
BENCH_DIR=$(CURDIR)/$(METAL_CASES_DIR)/$(1)/bench BENCH_EXPECT="$(METAL_EXPECT_$(1))" $(METAL_CASES_DIR)/$(1)/src/tb/run_bench.sh 13.889 +test=twiddles

endef

metal-bench-cases: $(METAL_LIST)
	$(call metal_tree,$(METAL_CASES_DIR)/unpatched/src,$(METAL_PATCH))
	cp $(METAL_RTL) $(METAL_CASES_DIR)/unpatched/src/rtl/
	BENCH_DIR=$(CURDIR)/$(METAL_CASES_DIR)/unpatched/bench BENCH_EXPECT="twiddles loaded flag 0, expected 1" \
	    $(METAL_CASES_DIR)/unpatched/src/tb/run_bench.sh 13.889 "+test=transform" "+test=ring_reset" "+test=twiddles"
	$(foreach variant,$(METAL_VARIANTS),$(call metal_variant,$(variant)))

# ---------------------------------------------------------------
# The unpatched ECO netlist's difference, by a trace
# ---------------------------------------------------------------

# The patched bench's twiddles case on the routed ECO netlist, before any
# metal change, in the event-driven simulator (GATE_TRACE_SIM, from the
# tools' make include). The check passes only on a decided difference at
# the ports: the case runs to its end, fails, and every failure that the
# bench prints is STATUS bit 6 reading 0 where the patched tile reads 1.
# The bench prints its first 40 failures and then counts the rest.
METAL_TRACE_DIR     ?= $(METAL_DIR)/trace
METAL_TRACE_NETLIST ?= $(METAL_ECO_V)
METAL_TRACE_CASE     = +test=twiddles
METAL_TRACE_EXPECT   = STATUS twiddles loaded flag 0, expected 1

metal-trace-unpatched: SHELL = /bin/bash
metal-trace-unpatched: $(METAL_LIST)
	@test -f $(METAL_TRACE_NETLIST) || { echo "metal-trace-unpatched: $(METAL_TRACE_NETLIST) is missing"; exit 1; }
	@mkdir -p $(METAL_TRACE_DIR)
	@rm -f $(METAL_TRACE_DIR)/twiddles.log
	@log=$(abspath $(METAL_TRACE_DIR))/twiddles.log; \
	(cd $(METAL_SRC) && $(call gate_trace,$(abspath $(METAL_TRACE_DIR))/cache,$(abspath $(METAL_TRACE_NETLIST)), \
	    $(METAL_TRACE_CASE) +period_ns=13.889,$$log)); \
	status=$$?; \
	if [ ! -s $$log ]; then echo "metal-trace-unpatched: the simulator wrote no log (exit $$status)"; \
	    tail -n 5 $$log.err; exit 1; fi; \
	shown=$$(grep -c '^BENCH FAIL twiddles at ' $$log); \
	flag=$$(grep '^BENCH FAIL twiddles at ' $$log | grep -c -F '$(METAL_TRACE_EXPECT)'); \
	summary=$$(grep -m1 -E '^BENCH FAIL twiddles: [0-9]+ errors$$' $$log); \
	if [ $$status -eq 0 ] || grep -q '^BENCH PASS' $$log; then \
	    echo "metal-trace-unpatched: $(METAL_TRACE_NETLIST) passed the patched twiddles case: no difference shown"; exit 1; fi; \
	if [ -z "$$summary" ]; then \
	    echo "metal-trace-unpatched: the case did not run to its end (exit $$status)"; tail -n 5 $$log; exit 1; fi; \
	if [ "$$shown" -eq 0 ] || [ "$$flag" -ne "$$shown" ]; then \
	    echo "metal-trace-unpatched: $$flag of $$shown failures are STATUS bit 6"; \
	    grep '^BENCH FAIL twiddles at ' $$log | grep -v -F '$(METAL_TRACE_EXPECT)' | head -n 5; exit 1; fi; \
	echo "metal-trace-unpatched: $(METAL_TRACE_NETLIST) differs at the ports: $$(grep -m1 -F '$(METAL_TRACE_EXPECT)' $$log)"; \
	echo "metal-trace-unpatched: $$shown failures shown, all STATUS bit 6; $${summary#BENCH FAIL }"

# The check must fail on the patched netlist, the metal revision's, which
# reads bit 6 as the patched bench expects.
METAL_TRACE_CASES = $(METAL_DIR)/trace_cases

metal-trace-cases: $(METAL_LIST)
	@test -f build/layout/metal.v || { echo "metal-trace-cases: build/layout/metal.v is missing, run make metal first"; exit 1; }
	@mkdir -p $(METAL_TRACE_CASES)
	@if $(MAKE) --no-print-directory metal-trace-unpatched METAL_TRACE_NETLIST=build/layout/metal.v \
	    METAL_TRACE_DIR=$(METAL_TRACE_CASES)/metal > $(METAL_TRACE_CASES)/metal.log 2>&1; then \
	    echo "metal-trace-cases: the check passed the patched netlist"; exit 1; fi
	@grep -q 'passed the patched twiddles case' $(METAL_TRACE_CASES)/metal.log || \
	    { echo "metal-trace-cases: the check failed on the patched netlist for another reason"; \
	      cat $(METAL_TRACE_CASES)/metal.log; exit 1; }
	@echo "metal-trace-cases: the patched netlist failed as expected: $$(grep -m1 '^metal-trace-unpatched:' $(METAL_TRACE_CASES)/metal.log)"
