# ---------------------------------------------------------------
# Makefile : irsina_ntt build, checks and sign-off
# ---------------------------------------------------------------

PYTHON ?= python3

# The level that a make call builds: the tile, the two-butterfly
# derivative (DESIGN_NAME=irsina_ntt_b2), the 80 MHz speed grade
# (DESIGN_NAME=irsina_ntt_f80) or the 75 MHz low-power part
# (DESIGN_NAME=irsina_ntt_lp). A level's own settings take the place of
# the tile's where they differ.
DESIGN_NAME ?= irsina_ntt
ifeq ($(DESIGN_NAME),irsina_ntt_b2)
include flow/settings_b2.mk
else ifeq ($(DESIGN_NAME),irsina_ntt_f80)
include flow/settings_f80.mk
else ifeq ($(DESIGN_NAME),irsina_ntt_lp)
include flow/settings_lp.mk
else ifneq ($(DESIGN_NAME),irsina_ntt)
$(error DESIGN_NAME is irsina_ntt, irsina_ntt_b2, irsina_ntt_f80 or irsina_ntt_lp, not $(DESIGN_NAME))
endif
BUILD ?= build

# Scan ports stand where the level's committed pin view puts them, so that
# a new placement moves no pin of the hand-off: on the layout of the mended
# RTL the tile's chains ended elsewhere and its scan ports moved, which the
# sign-off's pin view check refused. The speed grade and the low-power
# part name the tile's view in their settings. A value that the calling
# make exported is not taken: make signoff runs each level in a make of its
# own, and the derivative's took the tile's view from its caller.
ifneq ($(filter undefined environment,$(origin SCAN_PIN_VIEW)),)
SCAN_PIN_VIEW = views/$(DESIGN_NAME).pins
endif
export SCAN_PIN_VIEW

# The level's revisions and the clock of its base. The tile and the
# derivative have an ECO revision, and a level with spare cells a metal
# revision too, unless its settings say otherwise: the speed grade is its
# own base. LEVEL_PERIOD is the base's core_clk period and
# LEVEL_SETUP_UNCERTAINTY its setup uncertainty, empty where the
# constraints' own 0.417 ns holds.
LEVEL_PERIOD            ?= 13.889
LEVEL_SETUP_UNCERTAINTY ?=
LEVEL_REVISIONS         ?= base eco $(if $(filter 1,$(SPARE_CELLS)),metal)
LEVEL_LAYOUTS            = $(patsubst base,final,$(LEVEL_REVISIONS))
level_has                = $(filter $(1),$(LEVEL_REVISIONS))

SIGNOFF      ?= signoff
BASE_CONFIG  ?= signoff/irsina_ntt.toml
ECO_CONFIG   ?= signoff/irsina_ntt_eco.toml

# The kit's installation and the flow's platform files, where the
# environment does not name them
PDK_ROOT  ?= /opt/pdk
FLOW_HOME ?= /opt/orfs/flow
export PDK_ROOT FLOW_HOME

include tools/tools.mk
include flow/flow.mk
include flow/path_families.mk
include flow/stages_late.mk
include flow/metal.mk
include tools/xstate.mk
include tools/random_start.mk
include flow/handoff.mk
include flow/clock_tree.mk
include eco/metal.mk
include flow/front_end.mk
include flow/power_measures.mk


.PHONY: ci metal-function model-check bench bench-cases bench-enable-cases bench-macro-clock-cases bench-mutant-cases bench-ring-count bench-ring-count-cases register-groups bench-fault-tile bench-signoff equiv-placed early probing signoff \
        signoff-base signoff-eco signoff-metal signoff-level own-checks check-shares check-shares-cases scan-shift \
        scan-shift-cases check-latency check-latency-cases check-macro-resets check-macro-resets-cases \
        eco-frozen-cases correlation tile-netlist tile-netlist-cases tile-netlist-reference f80-netlist \
        f80-netlist-reference level-comparison power-comparison power-measures

# ---------------------------------------------------------------
# Reference model
# ---------------------------------------------------------------

model-check:
	$(PYTHON) model/check_model.py

# ---------------------------------------------------------------
# Testbench
# ---------------------------------------------------------------

# The level's size: 4 for the tile, 2 for the derivative
BENCH_SIZE ?= 4

# The level's period and, where it has its own units, its file list
BENCH_PERIOD ?= $(LEVEL_PERIOD)
BENCH_ENV     = BENCH_SIZE=$(BENCH_SIZE) $(if $(BENCH_LIST),BENCH_LIST=$(BENCH_LIST))

bench:
	$(BENCH_ENV) BENCH_DIR=$(BUILD)/bench tb/run_bench.sh $(BENCH_PERIOD)

# A bank that writes its last word again in a read cycle must fail the
# bank write check.
BENCH_DOUBLE_WRITE = $(if $(filter irsina_ntt_lp,$(DESIGN_NAME)),tests/cases/tb_double_write_lp.patch,tests/cases/tb_double_write.patch)

bench-cases:
	$(BENCH_ENV) BENCH_DIR=$(BUILD)/bench_double_write BENCH_PATCH=$(BENCH_DOUBLE_WRITE) \
	    BENCH_EXPECT="written twice in one pass" tb/run_bench.sh $(BENCH_PERIOD) +test=transform

# At two butterflies a bank read in every transform issue must fail the
# bank enable count.
bench-enable-cases:
	BENCH_SIZE=2 BENCH_DIR=$(BUILD)/bench_enable_cases BENCH_PATCH=tests/cases/tb_extra_read_enable.patch \
	    BENCH_EXPECT="banks read in each share" tb/run_bench.sh 13.889 +test=transform

# The low-power part's macro gates each stay open for the edge after a
# selected edge; a gate that follows the select alone must fail the macro
# clock check.
bench-macro-clock-cases:
	$(BENCH_ENV) BENCH_DIR=$(BUILD)/bench_macro_clock_case BENCH_PATCH=tests/cases/lp_gate_select_alone.patch \
	    BENCH_EXPECT="clock stopped after a selected edge" tb/run_bench.sh $(BENCH_PERIOD) +test=workload

# The sign-off's mutant check drew the first twiddle bank's write port
# selected at every edge (port 0's chip select stuck active), which its
# bench, built without the checks bound inside the design, passes: the
# repeated writes leave every word that a transform reads as loaded. The
# project's bank write check must fail on it.
bench-mutant-cases:
	$(BENCH_ENV) BENCH_DIR=$(BUILD)/bench_mutant_case BENCH_PATCH=tests/cases/lp_twiddle_port_selected.patch \
	    BENCH_EXPECT="written twice in one pass" tb/run_bench.sh $(BENCH_PERIOD) +test=transform

# A ring reset alone keeps the STATUS count (the interface document,
# section 3.3): a bench at the ports reads it right after ring resets
# during transforms. An address unit that offers the count at every write
# (tests/cases/lp_cycles_valid_every_write.patch), which the bench above
# passes, must fail it.
RING_COUNT_CASE = tests/cases/lp_cycles_valid_every_write.patch

bench-ring-count:
	FILES=$(RTL_LIST) OUT=$(BUILD)/ring_reset_count tests/unit/top/run_ring_reset_count.sh $(BENCH_PERIOD)

bench-ring-count-cases:
	FILES=$(RTL_LIST) OUT=$(BUILD)/ring_reset_count_case PATCH=$(RING_COUNT_CASE) \
	    EXPECT="right after a ring reset" tests/unit/top/run_ring_reset_count.sh $(BENCH_PERIOD)

LP_CHECKS = bench-macro-clock-cases bench-mutant-cases random-start-clock-cases bench-ring-count bench-ring-count-cases

# Idle edges of every register group in the workload run, on the speed
# grade's units before any register gate: the table that chose the
# low-power part's gates
register-groups:
	@mkdir -p $(BUILD)/register_groups
	{ sed -e 's/#.*//' rtl_f80/files.f; echo tb/register_group_count.sv; } > $(BUILD)/register_groups/files.f
	-BENCH_LIST=$(BUILD)/register_groups/files.f BENCH_DIR=$(BUILD)/register_groups tb/run_bench.sh 13.333 +test=workload
	@grep -q "^BENCH PASS" $(BUILD)/register_groups/test=workload.log || { echo "register groups: the workload run failed"; exit 1; }
	@grep "^REG_GROUP" $(BUILD)/register_groups/test=workload.log > $(BUILD)/register_groups/counts.txt
	@test $$(wc -l < $(BUILD)/register_groups/counts.txt) -eq $$(grep -c "^bind" tb/register_group_count.sv) \
	    || { echo "register groups: a group printed no count"; exit 1; }
	cat $(BUILD)/register_groups/counts.txt

# The stand-in tile passes every case, and each of its planted faults fails
# the case aimed at it.
bench-fault-tile:
	BENCH_SIZE=$(BENCH_SIZE) BENCH_PERIOD=$(BENCH_PERIOD) FAULT_TILE_DIR=$(BUILD)/fault_tile tests/fault_tile/run_fault_tile.sh

BENCH_CHECKS ?= lock,design,bench,coverage,mutants

bench-signoff:
	$(SIGNOFF) run $(BASE_CONFIG) --only $(BENCH_CHECKS) --out $(BUILD)/signoff/ci_function

# ---------------------------------------------------------------
# Frozen netlists
# ---------------------------------------------------------------

# A released level's synthesized netlist must stay byte-equal to the one
# of its reference commit, whose SHA-256 the level's digest file holds:
# both levels' from 2ddcbee, the mend of the randomness buffer's ready and
# the count copy's hold.
TILE_RELEASE        = 2ddcbee
TILE_NETLIST_DIGEST = views/irsina_ntt.synth.sha256
F80_RELEASE         = 2ddcbee
F80_NETLIST_DIGEST  = views/irsina_ntt_f80.synth.sha256

# One level's check: its name, digest file, release commit and netlist.
# A netlist with one gate swapped must fail the comparison.
define frozen_netlist
	@test "$(DESIGN_NAME)" = $(1) || { echo "$@: $(1)'s check, not $(DESIGN_NAME)'s"; exit 1; }
	$(PYTHON) scripts/netlist_digest.py --check $(2) $(SYNTH_NETLIST)
	@mkdir -p $(BUILD)/netlist_cases
	sed -f tests/cases/eq_swapped_gate.sed $(SYNTH_NETLIST) > $(BUILD)/netlist_cases/swapped_gate.v
	$(PYTHON) scripts/netlist_digest.py --check $(2) $(BUILD)/netlist_cases/swapped_gate.v \
	    --expect-fail "differs from release"
endef

# Rewrites a digest from the release commit's own sources, synthesized in
# a scratch checkout
define frozen_reference
	rm -rf $(BUILD)/netlist_reference
	mkdir -p $(BUILD)/netlist_reference
	git archive $(3) | tar -x -C $(BUILD)/netlist_reference
	$(MAKE) --no-print-directory -C $(BUILD)/netlist_reference DESIGN_NAME=$(1) synth BUILD=$(4)
	$(PYTHON) scripts/netlist_digest.py --write $(2) --release $(3) --level $(1) --target $@ \
	    $(BUILD)/netlist_reference/$(4)/synth/irsina_ntt.synth.v
endef

tile-netlist: $(SYNTH_NETLIST)
	@test "$(DESIGN_NAME)" = irsina_ntt || { echo "tile-netlist: the tile's check, not $(DESIGN_NAME)'s"; exit 1; }
	$(PYTHON) scripts/netlist_digest.py --check $(TILE_NETLIST_DIGEST) $(SYNTH_NETLIST)

tile-netlist-cases: $(SYNTH_NETLIST)
	@mkdir -p $(BUILD)/netlist_cases
	sed -f tests/cases/eq_swapped_gate.sed $(SYNTH_NETLIST) > $(BUILD)/netlist_cases/swapped_gate.v
	$(PYTHON) scripts/netlist_digest.py --check $(TILE_NETLIST_DIGEST) $(BUILD)/netlist_cases/swapped_gate.v \
	    --expect-fail "differs from release"

tile-netlist-reference:
	$(call frozen_reference,irsina_ntt,$(TILE_NETLIST_DIGEST),$(TILE_RELEASE),build)

f80-netlist: $(SYNTH_NETLIST)
	$(call frozen_netlist,irsina_ntt_f80,$(F80_NETLIST_DIGEST))

f80-netlist-reference:
	$(call frozen_reference,irsina_ntt_f80,$(F80_NETLIST_DIGEST),$(F80_RELEASE),build/f80)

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

ci: model-check unit-benches bench-signoff tile-netlist tile-netlist-cases equiv place equiv-placed early check-floorplan \
    check-floorplan-cases metal-function
	$(MAKE) --no-print-directory DESIGN_NAME=irsina_ntt_b2 bench-signoff BENCH_CHECKS=$(CI_B2_CHECKS)
	$(MAKE) --no-print-directory DESIGN_NAME=irsina_ntt_f80 f80-netlist equiv bench-signoff BENCH_CHECKS=$(CI_F80_CHECKS)
	$(MAKE) --no-print-directory DESIGN_NAME=irsina_ntt_lp equiv bench-signoff bench $(LP_CHECKS) BENCH_CHECKS=$(CI_LP_CHECKS)
	@echo "ci: all checks passed"

# The derivative's, the speed grade's and the low-power part's checks in
# CI. The proof of the RTL against the synthesized netlist (make equiv)
# joins the sign-off's proof of the synthesized netlist against the routed
# one.
CI_B2_CHECKS  ?= lock,design,bench
CI_F80_CHECKS ?= lock,design,bench
CI_LP_CHECKS  ?= lock,design,bench

# The metal revision's patched copy and its bench, as the sign-off reads them
metal-function: metal-sources
	$(SIGNOFF) run $(METAL_CONFIG) --only lock,design,bench --out $(BUILD)/signoff/ci_metal

# ---------------------------------------------------------------
# Own checks: what the sign-off command does not measure
# ---------------------------------------------------------------

CHECKS_DIR = $(BUILD)/checks

# Extra writeback stages go into the level's own address unit.
LAT_WRITEBACK_CASE ?= $(if $(filter irsina_ntt_lp,$(DESIGN_NAME)),tests/cases/lat_writeback_stages_lp.patch,tests/cases/lat_writeback_stages.patch)

check-shares: $(SYNTH_NETLIST) $(LAYOUT_DIR)/final.v
	$(PYTHON) scripts/check_shares.py --top $(SYNTH_TOP) --work $(CHECKS_DIR)/shares_synth $(SYNTH_NETLIST)
	$(PYTHON) scripts/check_shares.py --top $(SYNTH_TOP) --work $(CHECKS_DIR)/shares_final $(LAYOUT_DIR)/final.v

check-shares-cases: $(SYNTH_NETLIST)
	@mkdir -p $(CHECKS_DIR)/cases
	$(PYTHON) tests/cases/share_joined_gate.py $(SYNTH_NETLIST) $(CHECKS_DIR)/cases/share_joined_gate.v
	$(PYTHON) scripts/check_shares.py --top $(SYNTH_TOP) --work $(CHECKS_DIR)/shares_joined --expect-fail "joins share 0" \
	    $(CHECKS_DIR)/cases/share_joined_gate.v
	$(PYTHON) scripts/check_shares.py --top $(SYNTH_TOP) --files $(RTL_LIST) --work $(CHECKS_DIR)/shares_no_remask \
	    --variant tests/cases/dom_no_remask.patch --expect-fail "two unremasked"

scan-shift: $(LAYOUT_DIR)/final.v
	$(PYTHON) scripts/scan_shift.py --top $(SYNTH_TOP) --netlist $(LAYOUT_DIR)/final.v --chains $(LAYOUT_DIR)/scan_chains.txt \
	    --work $(CHECKS_DIR)/scan --threads $(THREADS)

scan-shift-cases: $(LAYOUT_DIR)/final.v
	@mkdir -p $(CHECKS_DIR)/cases
	$(PYTHON) tests/cases/scan_skipped_flop.py $(LAYOUT_DIR)/final.v $(LAYOUT_DIR)/scan_chains.txt $(CHECKS_DIR)/cases/scan_skipped_flop.v
	$(PYTHON) scripts/scan_shift.py --top $(SYNTH_TOP) --netlist $(CHECKS_DIR)/cases/scan_skipped_flop.v --chains $(LAYOUT_DIR)/scan_chains.txt \
	    --work $(CHECKS_DIR)/scan_skipped --threads $(THREADS) --expect-fail "measured length"

check-latency: $(SYNTH_NETLIST)
	$(PYTHON) scripts/check_latency.py --top $(SYNTH_TOP) --files $(RTL_LIST) --netlist $(SYNTH_NETLIST) --work $(CHECKS_DIR)/latency

check-latency-cases: $(SYNTH_NETLIST)
	@mkdir -p $(CHECKS_DIR)/cases
	$(PYTHON) scripts/check_latency.py --top $(SYNTH_TOP) --files $(RTL_LIST) --variant $(LAT_WRITEBACK_CASE) --only bench \
	    --work $(CHECKS_DIR)/latency_writeback --expect-fail latency_butterfly_cycles
	$(PYTHON) scripts/check_latency.py --top $(SYNTH_TOP) --files $(RTL_LIST) --variant tests/cases/lat_converter_step.patch --only bench \
	    --work $(CHECKS_DIR)/latency_converter --expect-fail latency_converter_steps
	$(PYTHON) tests/cases/lat_write_stage.py $(SYNTH_NETLIST) $(CHECKS_DIR)/cases/lat_write_stage.v
	$(PYTHON) scripts/check_latency.py --top $(SYNTH_TOP) --netlist $(CHECKS_DIR)/cases/lat_write_stage.v --only netlist \
	    --work $(CHECKS_DIR)/latency_write_stage --expect-fail write_path_registers

check-macro-resets: $(SYNTH_NETLIST) $(LAYOUT_DIR)/final.v
	$(PYTHON) scripts/check_macro_resets.py --top $(SYNTH_TOP) $(SYNTH_NETLIST)
	$(PYTHON) scripts/check_macro_resets.py --top $(SYNTH_TOP) $(LAYOUT_DIR)/final.v

check-macro-resets-cases: $(SYNTH_NETLIST)
	@mkdir -p $(CHECKS_DIR)/cases
	$(PYTHON) tests/cases/reset_async_address.py $(SYNTH_NETLIST) $(CHECKS_DIR)/cases/reset_async_address.v
	$(PYTHON) scripts/check_macro_resets.py --top $(SYNTH_TOP) $(CHECKS_DIR)/cases/reset_async_address.v \
	    --expect-fail "asynchronous reset behind memory control"
	$(if $(filter irsina_ntt_lp,$(DESIGN_NAME)),$(PYTHON) tests/cases/reset_async_gate_enable.py $(SYNTH_NETLIST) \
	    $(CHECKS_DIR)/cases/reset_async_gate_enable.v)
	$(if $(filter irsina_ntt_lp,$(DESIGN_NAME)),$(PYTHON) scripts/check_macro_resets.py --top $(SYNTH_TOP) \
	    $(CHECKS_DIR)/cases/reset_async_gate_enable.v --expect-fail "asynchronous reset behind memory control")

probing:
	tests/probing/run_probing.sh --files $(RTL_LIST) --work $(BUILD)/unit_converter/probing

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

# Every flop of the routed netlists on a chain of the list, and no unused
# spare flop on one
SCAN_TARGET_NETLISTS = $(foreach layout,$(filter final eco,$(LEVEL_LAYOUTS)),$(LAYOUT_DIR)/$(layout).v)

define scan_target_netlist
$(PYTHON) scripts/check_scan_target.py --top $(SYNTH_TOP) --chains $(LAYOUT_DIR)/scan_chains.txt $(1)

endef

check-scan-target: $(SCAN_TARGET_NETLISTS)
	$(foreach netlist,$(SCAN_TARGET_NETLISTS),$(call scan_target_netlist,$(netlist)))

# ---------------------------------------------------------------
# Own checks: spare cells
# ---------------------------------------------------------------

# Bad inputs are made from these spares of the tile's base, unused there.
SPARE_CASE_FLOP = spare_g00_flop0
SPARE_CASE_GATE = spare_g00_nand2_0

.PHONY: check-scan-target check-scan-target-cases check-shares-spare-cases check-latency-spare-cases \
        check-floorplan-spares check-floorplan-spares-cases

# A used spare flop left off the chains, an unused one stitched into
# chain 6, an unused one listed on chain 6
SCAN_TARGET_CASES            = off_chain stitched listed
SCAN_TARGET_EXPECT_off_chain = used spare flop $(SPARE_CASE_FLOP) lies on no chain
SCAN_TARGET_EXPECT_stitched  = spare flop $(SPARE_CASE_FLOP) lies on chain 6 with CLK and D on a spare tie net
SCAN_TARGET_EXPECT_listed    = unused spare flop $(SPARE_CASE_FLOP) listed on chain 6

define scan_target_case
$(PYTHON) tests/cases/scan_target_spares.py $(1) $(LAYOUT_DIR)/final.v $(LAYOUT_DIR)/scan_chains.txt $(SPARE_CASE_FLOP) \
    $(CHECKS_DIR)/cases/scan_target_$(1).v $(CHECKS_DIR)/cases/scan_target_$(1).txt
$(PYTHON) scripts/check_scan_target.py --top $(SYNTH_TOP) --chains $(CHECKS_DIR)/cases/scan_target_$(1).txt \
    --expect-fail "$(SCAN_TARGET_EXPECT_$(1))" $(CHECKS_DIR)/cases/scan_target_$(1).v

endef

check-scan-target-cases: $(LAYOUT_DIR)/final.v
	@mkdir -p $(CHECKS_DIR)/cases
	$(foreach case,$(SCAN_TARGET_CASES),$(call scan_target_case,$(case)))

# A spare NAND2 that joins the shares must fail, though it carries a spare's name.
check-shares-spare-cases: $(LAYOUT_DIR)/final.v
	@mkdir -p $(CHECKS_DIR)/cases
	$(PYTHON) tests/cases/share_joined_spare.py $(LAYOUT_DIR)/final.v $(SPARE_CASE_GATE) $(CHECKS_DIR)/cases/share_joined_spare.v
	$(PYTHON) scripts/check_shares.py --top $(SYNTH_TOP) --work $(CHECKS_DIR)/shares_joined_spare \
	    --expect-fail "$(SPARE_CASE_GATE) joins share 0" $(CHECKS_DIR)/cases/share_joined_spare.v

# A spare flop between the butterflies and a bank data pin must fail.
check-latency-spare-cases: $(LAYOUT_DIR)/final.v
	@mkdir -p $(CHECKS_DIR)/cases
	$(PYTHON) tests/cases/lat_write_spare.py $(LAYOUT_DIR)/final.v $(SPARE_CASE_FLOP) $(CHECKS_DIR)/cases/lat_write_spare.v
	$(PYTHON) scripts/check_latency.py --top $(SYNTH_TOP) --netlist $(CHECKS_DIR)/cases/lat_write_spare.v --only netlist \
	    --work $(CHECKS_DIR)/latency_write_spare --expect-fail write_path_registers

# The floorplan and scan target check on the placed base with its spare groups
check-floorplan-spares: $(LAYOUT_DIR)/2_spares.def
	@mkdir -p $(CHECKS_DIR)
	$(CHECK_ENV) PLACED_DEF=$< $(OPENROAD) -exit scripts/check_floorplan.tcl > $(CHECKS_DIR)/floorplan_spares.log 2>&1 \
	    || { grep '^FAIL' $(CHECKS_DIR)/floorplan_spares.log || tail -n 20 $(CHECKS_DIR)/floorplan_spares.log; exit 1; }
	@grep -E '^check_floorplan' $(CHECKS_DIR)/floorplan_spares.log

# $(1) case, $(2) the case's file with its expect line, $(3) chain list
define floorplan_spare_case
	@! cmp -s $(CHECKS_DIR)/cases/$(1).def $(LAYOUT_DIR)/2_spares.def || { echo "$(1): the edit changed nothing"; exit 1; }
	@expect=$$(sed -n 's/^# expect: //p' $(2)); \
	test -n "$$expect" || { echo "$(1): no expect line"; exit 1; }; \
	if $(CHECK_ENV) CHAIN_LIST=$(strip $(3)) PLACED_DEF=$(CHECKS_DIR)/cases/$(1).def $(OPENROAD) -exit scripts/check_floorplan.tcl \
	    > $(CHECKS_DIR)/cases/$(1).log 2>&1; then \
	    echo "$(1): the check passed a bad layout"; exit 1; \
	fi; \
	if ! grep -q "^FAIL .*$$expect" $(CHECKS_DIR)/cases/$(1).log; then \
	    echo "$(1): the check failed without '$$expect'"; tail -n 20 $(CHECKS_DIR)/cases/$(1).log; exit 1; \
	fi; \
	echo "$(1): failed as expected: $$(grep -m1 "^FAIL .*$$expect" $(CHECKS_DIR)/cases/$(1).log)"
endef

# A spare flop given a clock but left off the chains, and an unused one
# stitched into chain 6
check-floorplan-spares-cases: $(LAYOUT_DIR)/2_spares.def
	@mkdir -p $(CHECKS_DIR)/cases
	sed -f tests/cases/floorplan_spare_clocked.sed $< > $(CHECKS_DIR)/cases/floorplan_spare_clocked.def
	$(call floorplan_spare_case,floorplan_spare_clocked,tests/cases/floorplan_spare_clocked.sed,$(LAYOUT_DIR)/scan_chains.txt)
	$(PYTHON) tests/cases/floorplan_spare_stitched.py $< $(LAYOUT_DIR)/scan_chains.txt $(SPARE_CASE_FLOP) \
	    $(CHECKS_DIR)/cases/floorplan_spare_stitched.def $(CHECKS_DIR)/cases/floorplan_spare_stitched.txt
	$(call floorplan_spare_case,floorplan_spare_stitched,tests/cases/floorplan_spare_stitched.py, \
	    $(CHECKS_DIR)/cases/floorplan_spare_stitched.txt)

# ---------------------------------------------------------------
# Own checks: the metal revision
# ---------------------------------------------------------------

# The routed metal netlist with its chain list, and the patched RTL copy
# with its synthesized netlist (METAL_LIST and METAL_NETLIST)
.PHONY: check-shares-metal scan-shift-metal scan-shift-metal-cases check-scan-target-metal check-macro-resets-metal \
        xstate-metal check-latency-metal

check-shares-metal: $(LAYOUT_DIR)/metal.v
	$(PYTHON) scripts/check_shares.py --top $(SYNTH_TOP) --work $(CHECKS_DIR)/shares_metal $(LAYOUT_DIR)/metal.v

scan-shift-metal: $(LAYOUT_DIR)/metal.v
	$(PYTHON) scripts/scan_shift.py --top $(SYNTH_TOP) --netlist $(LAYOUT_DIR)/metal.v --chains $(LAYOUT_DIR)/metal_scan_chains.txt \
	    --work $(CHECKS_DIR)/scan_metal --threads $(THREADS)

scan-shift-metal-cases: $(LAYOUT_DIR)/metal.v
	@mkdir -p $(CHECKS_DIR)/cases
	$(PYTHON) tests/cases/scan_skipped_flop.py $(LAYOUT_DIR)/metal.v $(LAYOUT_DIR)/metal_scan_chains.txt \
	    $(CHECKS_DIR)/cases/scan_skipped_flop_metal.v
	$(PYTHON) scripts/scan_shift.py --top $(SYNTH_TOP) --netlist $(CHECKS_DIR)/cases/scan_skipped_flop_metal.v \
	    --chains $(LAYOUT_DIR)/metal_scan_chains.txt --work $(CHECKS_DIR)/scan_skipped_metal --threads $(THREADS) \
	    --expect-fail "measured length"

check-scan-target-metal: $(LAYOUT_DIR)/metal.v
	$(PYTHON) scripts/check_scan_target.py --top $(SYNTH_TOP) --chains $(LAYOUT_DIR)/metal_scan_chains.txt $(LAYOUT_DIR)/metal.v

check-macro-resets-metal: $(LAYOUT_DIR)/metal.v
	$(PYTHON) scripts/check_macro_resets.py --top $(SYNTH_TOP) $(LAYOUT_DIR)/metal.v

xstate-metal: metal-synth $(LAYOUT_DIR)/metal.v
	$(MAKE) --no-print-directory xstate XSTATE_NETLISTS="$(METAL_NETLIST) $(LAYOUT_DIR)/metal.v" XSTATE_DIR=$(BUILD)/xstate/metal

check-latency-metal: metal-synth
	$(PYTHON) scripts/check_latency.py --top $(SYNTH_TOP) --files $(METAL_LIST) --netlist $(METAL_NETLIST) \
	    --work $(CHECKS_DIR)/latency_metal

# ---------------------------------------------------------------
# Own checks: unit benches
# ---------------------------------------------------------------

# The controller's bench and the randomness buffer's on both copies, each
# with its planted faults
.PHONY: unit-benches unit-bench-controller unit-bench-rand-buffer

UNIT_THREADS ?= 4

unit-benches: unit-bench-controller unit-bench-rand-buffer

unit-bench-controller:
	BUILD_DIR=$(abspath $(BUILD))/unit_controller THREADS=$(UNIT_THREADS) tests/unit/controller/run.sh

unit-bench-rand-buffer:
	BUILD_DIR=$(abspath $(BUILD))/unit_rand_buffer THREADS=$(UNIT_THREADS) tests/unit/rand_buffer/run.sh

# ---------------------------------------------------------------
# All own checks
# ---------------------------------------------------------------

# The tile adds its spare cells' checks and its metal revision's, with
# the metal revision's front-end comparison, patched bench and the
# unpatched netlist's difference, shown by a trace.
SPARE_CHECKS = check-floorplan-spares check-floorplan-spares-cases check-shares-spare-cases check-latency-spare-cases \
               check-scan-target-cases
METAL_CHECKS = check-shares-metal scan-shift-metal scan-shift-metal-cases check-scan-target-metal \
               check-macro-resets-metal xstate-metal check-latency-metal check-front-end check-front-end-cases \
               metal-bench metal-bench-cases metal-trace-unpatched metal-trace-cases

# The random-start runs cover both sizes and run with the tile's checks;
# the speed grade runs its own, on its units at its period.
ifeq ($(DESIGN_NAME),irsina_ntt)
LEVEL_CHECKS = $(SPARE_CHECKS) $(METAL_CHECKS) random-start random-start-cases
else ifeq ($(DESIGN_NAME),irsina_ntt_f80)
LEVEL_CHECKS = $(SPARE_CHECKS) random-start random-start-cases
else ifeq ($(DESIGN_NAME),irsina_ntt_lp)
LEVEL_CHECKS = $(SPARE_CHECKS) random-start random-start-cases $(LP_CHECKS)
endif

own-checks: model-check unit-benches bench bench-cases bench-fault-tile $(if $(filter irsina_ntt_b2,$(DESIGN_NAME)),bench-enable-cases) \
            check-floorplan check-floorplan-cases check-shares check-shares-cases \
            check-latency check-latency-cases check-macro-resets check-macro-resets-cases xstate xstate-cases \
            scan-shift scan-shift-cases check-scan-target probing $(if $(call level_has,eco),eco-frozen-cases) \
            clock-tree clock-tree-cases \
            clock-slew clock-slew-cases $(LEVEL_CHECKS)
	@echo "own checks: all passed"

# ---------------------------------------------------------------
# Sign-off: every level from a clean checkout to GDS, each with its
# revisions, then its own checks and hand-off folders
# ---------------------------------------------------------------

# SIGNOFF_RECORD=--record renews the level's rows of runs/signoff.csv. make
# signoff passes it to the levels of RECORD_LEVELS alone, whose release it
# is; every other level's revisions are judged against their rows. The
# mend of the randomness buffer and the count copy moved every level's
# layout, so every level is recorded.
SIGNOFF_RECORD ?=
RECORD_LEVELS  ?= irsina_ntt irsina_ntt_lp irsina_ntt_f80 irsina_ntt_b2
# The tile's level, the longest, starts first, the others follow in the
# second slot.
SIGNOFF_LEVELS  = irsina_ntt irsina_ntt_lp irsina_ntt_f80 irsina_ntt_b2

# Cores of one sign-off run; the layout keeps PNR_THREADS, so that its
# results repeat
SIGNOFF_THREADS ?= $(PNR_THREADS)

signoff-base: final
	$(SIGNOFF) run $(BASE_CONFIG) -j $(SIGNOFF_THREADS) $(SIGNOFF_RECORD) --out $(BUILD)/signoff/$(DESIGN_NAME)

# The tile's spare count leaves the spares out of the ECO's disturbance.
SPARE_SIGNOFF_VARS = $(if $(filter 1,$(SPARE_CELLS)),-D spare_cells=$$(sed -n 's/^spare_cells *//p' $(LAYOUT_DIR)/spares.txt))

signoff-eco: eco
	$(SIGNOFF) run $(ECO_CONFIG) -j $(SIGNOFF_THREADS) $(SPARE_SIGNOFF_VARS) $(SIGNOFF_RECORD) --out $(BUILD)/signoff/$(DESIGN_NAME)-eco

signoff-metal: metal metal-synth
	$(SIGNOFF) run $(METAL_CONFIG) -j $(SIGNOFF_THREADS) $(SIGNOFF_RECORD) --out $(BUILD)/signoff/$(DESIGN_NAME)-metal

# The flow's routed slack beside the sign-off's, for both revisions
correlation:
	$(PYTHON) scripts/correlation.py \
	    --revision $(DESIGN_NAME) $(LAYOUT_DIR)/final $(BUILD)/signoff/$(DESIGN_NAME)/report.json \
	    $(if $(call level_has,eco),--revision $(DESIGN_NAME)-eco $(LAYOUT_DIR)/eco $(BUILD)/signoff/$(DESIGN_NAME)-eco/report.json) \
	    --out $(BUILD)/correlation.txt

# One level: its revisions' sign-off runs two at a time, then the own
# checks and the hand-off folders. The tile has a third revision, the
# metal-only change.
SIGNOFF_REVISIONS = $(addprefix signoff-,$(LEVEL_REVISIONS))

# A level's revisions are signed off SIGNOFF_REVISION_JOBS at a time.
SIGNOFF_REVISION_JOBS ?= 2

signoff-level: final $(if $(call level_has,eco),eco) $(if $(call level_has,metal),metal metal-synth)
	status=0; \
	$(MAKE) --no-print-directory -k -j$(SIGNOFF_REVISION_JOBS) $(SIGNOFF_REVISIONS) || status=1; \
	$(MAKE) --no-print-directory correlation || status=1; \
	$(MAKE) --no-print-directory -k own-checks || status=1; \
	$(MAKE) --no-print-directory -j3 handoff handoff-cases || status=1; \
	exit $$status

# Every level, SIGNOFF_LEVEL_JOBS of them side by side, each in its own
# build folder. Only the levels of RECORD_LEVELS are recorded: every other
# level's sign-off compares its figures with the recorded ones. Side by
# side, each sign-off run takes SIGNOFF_LEVEL_THREADS cores, while the
# layout stages keep theirs, and a level signs off one revision at a time:
# a sign-off's routing check holds two sessions of about 8 GB each, and
# three levels side by side with two revisions each ran out of the
# machine's 47 GB (run 28).
SIGNOFF_LEVEL_JOBS            ?= 2
SIGNOFF_LEVEL_THREADS         ?= 6
SIGNOFF_LEVEL_REVISION_JOBS   ?= 1

# A whole run's build folder takes about 40 GB, and a full disk ends the
# sign-off's tools in errors (run 29), so the run does not start with less.
SIGNOFF_FREE_GB ?= 45

signoff:
	@mkdir -p $(BUILD)
	@free=$$(df -Pk $(BUILD)/ | awk 'NR == 2 { print int($$4 / 1048576) }'); \
	test -n "$$free" || { echo "signoff: free space of $(BUILD) not read"; exit 1; }; \
	test $$free -ge $(SIGNOFF_FREE_GB) || { echo "signoff: $$free GB free under $(BUILD), $(SIGNOFF_FREE_GB) GB needed"; exit 1; }; \
	echo "signoff: $$free GB free under $(BUILD)"
	$(MAKE) --no-print-directory -k -j$(SIGNOFF_LEVEL_JOBS) $(addprefix signoff-of-,$(SIGNOFF_LEVELS))

signoff-of-%:
	record=; case " $(RECORD_LEVELS) " in *" $* "*) record="$(SIGNOFF_RECORD)";; esac; \
	$(MAKE) --no-print-directory DESIGN_NAME=$* SIGNOFF_RECORD=$$record SIGNOFF_THREADS=$(SIGNOFF_LEVEL_THREADS) \
	    SIGNOFF_REVISION_JOBS=$(SIGNOFF_LEVEL_REVISION_JOBS) signoff-level > $(BUILD)/signoff_$*.log 2>&1; \
	status=$$?; tail -n 30 $(BUILD)/signoff_$*.log; echo "signoff of $*: exit $$status"; exit $$status

# The tile's 75 MHz revision beside the low-power part, from the reports
# that make signoff leaves: sign-off figures and setup reports, clock tree
# figures, floorplan checks, and the path families on each routed
# database, which this target times first. Release 1.4's table set the
# tile's base and ECO revisions beside the speed grade
# (COMPARISON_REVISIONS="irsina_ntt:build:final: irsina_ntt-eco:build:eco:_eco irsina_ntt_f80:build/f80:final:").
COMPARISON_REVISIONS ?= irsina_ntt-eco:build:eco:_eco irsina_ntt_lp:build/lp:final:
comparison_arguments = $(foreach entry,$(COMPARISON_REVISIONS),$(call comparison_revision,$(subst :, ,$(entry))))
comparison_revision  = --revision $(word 1,$(1)) $(word 2,$(1))/signoff/$(word 1,$(1))/report.json \
                       $(word 2,$(1))/clock_tree/$(word 3,$(1))_func_slow.txt \
                       $(word 2,$(1))/path_families_$(if $(word 4,$(1)),eco,routed)/path_families.txt \
                       $(word 2,$(1))/signoff/$(word 1,$(1))/timing/func/ss_100C_1v60/setup.rpt \
                       $(word 2,$(1))/checks/floorplan_spares.log

# The power of the tile's 75 MHz revision beside the low-power part's, by
# group, unit and SRAM port, from their sign-off folders, and the bad
# folders that the table must refuse
POWER_COMPARISON = --revision irsina_ntt-eco build/signoff/irsina_ntt-eco \
                   --revision irsina_ntt_lp build/lp/signoff/irsina_ntt_lp

power-comparison:
	$(PYTHON) scripts/power_table.py $(POWER_COMPARISON) --out build/power_comparison.rst
	sh tests/cases/power_table_cases.sh build/lp/signoff/irsina_ntt_lp irsina_ntt_lp build/power_table_cases

level-comparison:
	$(MAKE) --no-print-directory DESIGN_NAME=irsina_ntt path-families-routed path-families-eco
	$(MAKE) --no-print-directory DESIGN_NAME=irsina_ntt_f80 path-families-routed
	$(MAKE) --no-print-directory DESIGN_NAME=irsina_ntt_lp path-families-routed
	$(PYTHON) scripts/level_comparison.py $(comparison_arguments) --paths 5 --out build/level_comparison.rst
	@# Bad input: the base's report given for the ECO revision must stop the table.
	@if $(PYTHON) scripts/level_comparison.py $(subst build/signoff/irsina_ntt-eco/report.json,build/signoff/irsina_ntt/report.json,$(comparison_arguments)) \
	    --out build/level_comparison_case.rst > build/level_comparison_case.log 2>&1; then \
	    echo "level comparison: a report of another revision passed"; exit 1; fi
	@grep -q '^FAIL .*the report is of irsina_ntt, not irsina_ntt-eco' build/level_comparison_case.log \
	    || { cat build/level_comparison_case.log; exit 1; }
	@echo "level comparison case: failed as expected: $$(cat build/level_comparison_case.log)"
