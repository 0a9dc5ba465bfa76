# ---------------------------------------------------------------
# tools.mk : tool commands, synthesis and equivalence rules
# ---------------------------------------------------------------

BUILD   ?= build
THREADS ?= 4

# ---------------------------------------------------------------
# Tool commands
# ---------------------------------------------------------------

SYNTH = gatesyn
PNR_THREADS ?= 8

# Options of the layout tool's own, which the stage scripts read
PNR_HOOKS = tools/pnr_hooks.tcl
PNR_POWER_HOOKS = tools/pnr_power.tcl
export PNR_HOOKS PNR_POWER_HOOKS
PNR   = laypnr -threads $(PNR_THREADS) -no_init -no_splash
SIM   = poppy
EQUIV = eqcheck

# Thread options of the simulator go after its subcommand (poppy sim ...).
SIM_THREADS = --threads $(THREADS) --build-threads $(THREADS)

# Scripts outside tools/ run the event-driven simulator through this variable.
SIM_RUN = $(SIM) sim $(SIM_THREADS)
export SIM_RUN

# ---------------------------------------------------------------
# Synthesis
# ---------------------------------------------------------------

SYNTH_TOP     ?= irsina_ntt
RTL_LIST      ?= rtl/files.f
SYNTH_SDC     ?= constraints/irsina_ntt_func.sdc
SYNTH_DIR     ?= $(BUILD)/synth
SYNTH_NETLIST ?= $(SYNTH_DIR)/$(SYNTH_TOP).synth.v

RTL_SOURCES = $(shell sed -e 's/[\#].*//' -e 's|//.*||' $(RTL_LIST) 2>/dev/null)
SDC_SOURCES = $(wildcard constraints/*.sdc)

.PHONY: FORCE synth equiv equiv-fault

synth: $(SYNTH_NETLIST)

SYNTH_INPUTS = tools/synth.tcl $(RTL_LIST) $(RTL_SOURCES) $(SDC_SOURCES)

# A level that sets its period in its settings file (SYNTH_SETTINGS)
# synthesizes again when that file changes.
ifneq ($(SYNTH_SETTINGS),)
SYNTH_INPUTS += $(SYNTH_SETTINGS)
endif

# The stamp changes only when the inputs' content changes, so synthesis is
# not redone for a new date alone.
$(BUILD)/synth.stamp: $(SYNTH_INPUTS) FORCE
	@mkdir -p $(dir $@)
	@md5sum $(SYNTH_INPUTS) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# The stages folder guides eqcheck, so it is written afresh with each netlist.
$(SYNTH_NETLIST): $(BUILD)/synth.stamp
	rm -rf $(SYNTH_DIR)
	mkdir -p $(SYNTH_DIR)
	$(SYNTH) tools/synth.tcl $(SYNTH_DIR) $(RTL_LIST) $(SYNTH_SDC) $(THREADS) $(SYNTH_TOP) > $(SYNTH_DIR)/synth.log 2>&1 \
	    || { tail -40 $(SYNTH_DIR)/synth.log; exit 1; }
	grep -E 'FLOW-040|PROOF-001' $(SYNTH_DIR)/synth.log
	cat $(SYNTH_DIR)/cells_by_unit.txt

# ---------------------------------------------------------------
# Equivalence
# ---------------------------------------------------------------

# make equiv proves the synthesized netlist; the layout passes its own, with
# the scan chains stitched, as EQUIV_NETLIST. Only exit 0 of eqcheck passes.
EQUIV_NETLIST ?= $(SYNTH_NETLIST)
EQUIV_DIR     ?= $(BUILD)/equiv
EQUIV_BUDGET  ?= 3600

equiv: $(EQUIV_NETLIST) $(SYNTH_NETLIST)
	rm -rf $(EQUIV_DIR)
	mkdir -p $(EQUIV_DIR)
	$(SYNTH) tools/equiv.tcl $(EQUIV_DIR) $(RTL_LIST) $(EQUIV_NETLIST) $(SYNTH_DIR)/stages $(THREADS) $(EQUIV_BUDGET) $(SYNTH_TOP) \
	    > $(EQUIV_DIR)/prepare.log 2>&1 || { tail -40 $(EQUIV_DIR)/prepare.log; exit 1; }
	cd $(EQUIV_DIR) && cd "$$(pwd -P)" && $(EQUIV) --config job.yaml > run.log 2>&1; \
	    status=$$?; grep -E 'Verdict' run.log || tail -20 run.log; \
	    test $$status -eq 0 || { echo "equivalence failed: eqcheck exit $$status"; exit 1; }

# The equivalence job must find the difference in a netlist with one gate swapped.
EQUIV_FAULT_DIR = $(BUILD)/equiv_fault

equiv-fault: $(SYNTH_NETLIST)
	mkdir -p $(EQUIV_FAULT_DIR)
	sed -f tests/cases/eq_swapped_gate.sed $(SYNTH_NETLIST) > $(EQUIV_FAULT_DIR)/irsina_ntt.fault.v
	! cmp -s $(SYNTH_NETLIST) $(EQUIV_FAULT_DIR)/irsina_ntt.fault.v
	if $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) equiv EQUIV_NETLIST=$(EQUIV_FAULT_DIR)/irsina_ntt.fault.v \
	    EQUIV_DIR=$(EQUIV_FAULT_DIR)/job; then \
	    echo "equivalence passed a faulty netlist"; exit 1; \
	fi
	grep -q 'NOT-EQUIVALENT (exit 1)' $(EQUIV_FAULT_DIR)/job/run.log
	echo "equivalence caught the swapped gate"

# ---------------------------------------------------------------
# Testbench in the event-driven simulator
# ---------------------------------------------------------------

KIT_CELLS  = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/verilog
KIT_SRAM   = $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/verilog/sky130_sram_1kbyte_1rw1r_32x256_8.v
# A bench case on a netlist: the kit's cell models, four states from X,
# the macro model's access lines left out of the log. Run from a folder
# that holds tb/ and tests/cases/. Arguments: cache folder, netlist,
# plusargs, log. Its status is the simulator's (a bash recipe).
GATE_TRACE_SIM = $(SIM) sim $(SIM_THREADS) --timescale 1ns/1ps -DFUNCTIONAL -DUNIT_DELAY= -DBANK_WRITE_CHECK \
                 -v $(KIT_CELLS)/primitives.v -v $(KIT_CELLS)/sky130_fd_sc_hd.v -v $(KIT_SRAM) \
                 tb/irsina_ntt_tb.sv tb/bank_write_check.sv --top irsina_ntt_tb --seed 1
gate_trace = $(GATE_TRACE_SIM) --cache $(1) $(2) $(3) 2> $(4).err | grep -v -E '^ *[0-9]+ (Reading|Writing) ' > $(4); \
             test $${PIPESTATUS[0]} -eq 0

DESIGN_JSON      ?= design.json
BENCH_RUNS        = $(shell $(PYTHON) -c "import json; print(' '.join(a.replace(' ', ',') for a in json.load(open('$(DESIGN_JSON)'))['bench']['plusargs']))")
SIM_BENCH_DEFINES = $(shell $(PYTHON) -c "import json; print(' '.join('-D' + d for d in json.load(open('$(DESIGN_JSON)'))['bench'].get('defines', [])))")
EVENTS_DIR = $(BUILD)/bench_events

.PHONY: bench-events

bench-events:
	rm -rf $(EVENTS_DIR)
	mkdir -p $(EVENTS_DIR)
	failed=0; for run in $(BENCH_RUNS); do \
	    $(SIM) sim $(SIM_THREADS) --cache $(EVENTS_DIR)/cache --timescale 1ns/1ps -DFUNCTIONAL -DUNIT_DELAY= $(SIM_BENCH_DEFINES) \
	        -v $(KIT_CELLS)/primitives.v -v $(KIT_CELLS)/sky130_fd_sc_hd.v -v $(KIT_SRAM) \
	        -f $(RTL_LIST) tb/irsina_ntt_tb.sv tb/bank_write_check.sv -DBANK_WRITE_CHECK --top irsina_ntt_tb --seed 1 \
	        $$(echo $$run | tr ',' ' ') +period_ns=$(if $(LEVEL_PERIOD),$(LEVEL_PERIOD),13.889) > $(EVENTS_DIR)/$$run.log 2> $(EVENTS_DIR)/$$run.err; \
	    status=$$?; \
	    verdict=$$(tail -n 1 $(EVENTS_DIR)/$$run.log); \
	    echo "$$run: $$verdict (exit $$status)"; \
	    test $$status -eq 0 && test "$$verdict" = "BENCH PASS" || failed=1; \
	done; test $$failed -eq 0
