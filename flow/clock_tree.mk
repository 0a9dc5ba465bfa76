# ---------------------------------------------------------------
# clock_tree.mk : clock tree figures and slew of each revision
# ---------------------------------------------------------------

# Included after flow/stages_late.mk, whose routed databases, parasitics and
# ECO_PERIOD it takes on. PNR and PNR_THREADS come from tools/tools.mk.
CLOCK_TREE_DIR       ?= $(BUILD)/clock_tree
CLOCK_TREE_CASES_DIR ?= $(BUILD)/clock_tree_cases
CLOCK_TREE_LAYOUT    ?= $(LAYOUT_DIR)

CLOCK_TREE_MODES     = func shift capture
CLOCK_TREE_CORNERS   = slow fast
CLOCK_TREE_INPUTS    = scripts/clock_tree_figures.tcl flow/settings.tcl flow/settings_late.tcl flow/reports.tcl \
                       $(wildcard constraints/*.sdc)

# The level's revisions by their layout names: the tile's base, ECO and
# metal revisions, the derivative's first two, the speed grade's base.
CLOCK_TREE_REVISIONS = $(LEVEL_LAYOUTS)

# Revisions timed at ECO_PERIOD; the base at the level's own period
CLOCK_TREE_ECO_REVISIONS = eco metal

# The table's bad inputs spoil copies of the base's and the ECO's sessions,
# six a revision; one spoils the shift session of the last of them.
CLOCK_TREE_CASE_REVISIONS = $(filter final eco,$(CLOCK_TREE_REVISIONS))
CLOCK_CASE_SESSION_COUNT  = $(words $(CLOCK_TREE_CASE_REVISIONS) $(CLOCK_TREE_CASE_REVISIONS) \
                                    $(CLOCK_TREE_CASE_REVISIONS) $(CLOCK_TREE_CASE_REVISIONS) \
                                    $(CLOCK_TREE_CASE_REVISIONS) $(CLOCK_TREE_CASE_REVISIONS))
CLOCK_CASE_SPOILED        = $(lastword $(CLOCK_TREE_CASE_REVISIONS))_shift_fast.txt

# $(1) sessions folder, $(2) folder of the copies
clock_case_sessions = rm -rf $(2) && mkdir -p $(2) && \
                      cp $(foreach revision,$(CLOCK_TREE_CASE_REVISIONS),$(1)/$(revision)_*_*.txt) $(2)/

# The core_clk period and setup uncertainty of a revision's sessions, set
# whatever the caller's environment holds. $(1) revision
revision_period_env = env -u CORE_PERIOD -u CORE_SETUP_UNCERTAINTY \
                      CORE_PERIOD=$(if $(filter $(CLOCK_TREE_ECO_REVISIONS),$(1)),$(ECO_PERIOD),$(LEVEL_PERIOD)) \
                      $(if $(LEVEL_SETUP_UNCERTAINTY),CORE_SETUP_UNCERTAINTY=$(LEVEL_SETUP_UNCERTAINTY))

CLOCK_TREE_SESSIONS = $(foreach revision,$(CLOCK_TREE_REVISIONS),$(foreach mode,$(CLOCK_TREE_MODES), \
                          $(foreach corner,$(CLOCK_TREE_CORNERS),$(CLOCK_TREE_DIR)/$(revision)_$(mode)_$(corner).txt)))

.PHONY: clock-tree clock-tree-cases

# ---------------------------------------------------------------
# Sessions
# ---------------------------------------------------------------

# The base reads its functional constraints at the level's period, the ECO
# and metal revisions at ECO_PERIOD.
clock_tree_env = $(call revision_period_env,$(1)) \
                 CLOCK_TREE_REVISION=$(1) CLOCK_TREE_MODE=$(2) CLOCK_TREE_CORNER=$(3)

# $(1) revision, $(2) mode, $(3) corner
define clock_tree_session
$(CLOCK_TREE_DIR)/$(1)_$(2)_$(3).txt: $(CLOCK_TREE_LAYOUT)/$(1).odb $(CLOCK_TREE_LAYOUT)/$(1).$(3).spef $(CLOCK_TREE_INPUTS)
	@mkdir -p $(CLOCK_TREE_DIR)
	@rm -f $$@
	@echo "clock tree: $(1) $(2) $(3)"
	@$(call clock_tree_env,$(1),$(2),$(3)) CLOCK_TREE_DB=$(CLOCK_TREE_LAYOUT)/$(1).odb \
	    CLOCK_TREE_SPEF=$(CLOCK_TREE_LAYOUT)/$(1).$(3).spef CLOCK_TREE_SDC=constraints/irsina_ntt_$(2).sdc \
	    CLOCK_TREE_REPORT=$$@ $(PNR) -exit scripts/clock_tree_figures.tcl > $(CLOCK_TREE_DIR)/$(1)_$(2)_$(3).log 2>&1 \
	    || { grep '^FAIL' $(CLOCK_TREE_DIR)/$(1)_$(2)_$(3).log || tail -n 20 $(CLOCK_TREE_DIR)/$(1)_$(2)_$(3).log; \
	         echo "clock tree: failed, see $(CLOCK_TREE_DIR)/$(1)_$(2)_$(3).log"; exit 1; }
endef

$(foreach revision,$(CLOCK_TREE_REVISIONS),$(foreach mode,$(CLOCK_TREE_MODES),$(foreach corner,$(CLOCK_TREE_CORNERS), \
    $(eval $(call clock_tree_session,$(revision),$(mode),$(corner))))))

# ---------------------------------------------------------------
# Table
# ---------------------------------------------------------------

$(CLOCK_TREE_DIR)/clock_tree.rst: $(CLOCK_TREE_SESSIONS) scripts/clock_tree_table.py
	$(PYTHON) scripts/clock_tree_table.py --sessions $(CLOCK_TREE_DIR) --revisions $(CLOCK_TREE_REVISIONS) --out $@

clock-tree: $(CLOCK_TREE_DIR)/clock_tree.rst

# ---------------------------------------------------------------
# Bad inputs
# ---------------------------------------------------------------

# $(1) case, $(2) a command that must fail with the FAIL line that the
# case names in its expect line
define clock_tree_case
	@expect=$$(sed -n 's/^# expect: //p' $(wildcard tests/cases/$(1).*)); \
	test -n "$$expect" || { echo "$(1): no expect line"; exit 1; }; \
	if $(2) > $(CLOCK_TREE_CASES_DIR)/$(1).log 2>&1; then \
	    echo "$(1): the check passed a bad input"; exit 1; \
	fi; \
	if ! grep -q "^FAIL .*$$expect" $(CLOCK_TREE_CASES_DIR)/$(1).log; then \
	    echo "$(1): the check failed without '$$expect'"; tail -n 20 $(CLOCK_TREE_CASES_DIR)/$(1).log; exit 1; \
	fi; \
	echo "$(1): failed as expected: $$(grep -m1 "^FAIL .*$$expect" $(CLOCK_TREE_CASES_DIR)/$(1).log)"
endef

# $(1) the session's database, parasitics and report
clock_tree_case_session = $(call clock_tree_env,final,func,slow) CLOCK_TREE_SDC=constraints/irsina_ntt_func.sdc \
                          $(1) $(PNR) -exit scripts/clock_tree_figures.tcl

CLOCK_TREE_CASE_REPORTS = $(addprefix $(CLOCK_TREE_CASES_DIR)/,sram_unclocked.txt clock_cut.txt empty.txt missing_section.rst no_span.rst)

clock-tree-cases: $(CLOCK_TREE_LAYOUT)/final.odb $(CLOCK_TREE_LAYOUT)/final.slow.spef $(CLOCK_TREE_SESSIONS)
	@mkdir -p $(CLOCK_TREE_CASES_DIR)
	@rm -f $(CLOCK_TREE_CASE_REPORTS)
	PNR="$(PNR)" sh tests/cases/clock_tree_sram_unclocked.sh $(CLOCK_TREE_LAYOUT)/final.odb \
	    $(CLOCK_TREE_CASES_DIR)/sram_unclocked.odb > $(CLOCK_TREE_CASES_DIR)/sram_unclocked_build.log 2>&1 \
	    || { tail -n 20 $(CLOCK_TREE_CASES_DIR)/sram_unclocked_build.log; exit 1; }
	$(call clock_tree_case,clock_tree_sram_unclocked,$(call clock_tree_case_session, \
	    CLOCK_TREE_DB=$(CLOCK_TREE_CASES_DIR)/sram_unclocked.odb CLOCK_TREE_SPEF=$(CLOCK_TREE_LAYOUT)/final.slow.spef \
	    CLOCK_TREE_REPORT=$(CLOCK_TREE_CASES_DIR)/sram_unclocked.txt))
	$(PYTHON) tests/cases/clock_tree_spef_clock_cut.py $(CLOCK_TREE_LAYOUT)/final.slow.spef $(CLOCK_TREE_CASES_DIR)/clock_cut.spef
	$(call clock_tree_case,clock_tree_spef_clock_cut,$(call clock_tree_case_session, \
	    CLOCK_TREE_DB=$(CLOCK_TREE_LAYOUT)/final.odb CLOCK_TREE_SPEF=$(CLOCK_TREE_CASES_DIR)/clock_cut.spef \
	    CLOCK_TREE_REPORT=$(CLOCK_TREE_CASES_DIR)/clock_cut.txt))
	sh tests/cases/clock_tree_spef_empty.sh $(CLOCK_TREE_CASES_DIR)/empty.spef
	$(call clock_tree_case,clock_tree_spef_empty,$(call clock_tree_case_session, \
	    CLOCK_TREE_DB=$(CLOCK_TREE_LAYOUT)/final.odb CLOCK_TREE_SPEF=$(CLOCK_TREE_CASES_DIR)/empty.spef \
	    CLOCK_TREE_REPORT=$(CLOCK_TREE_CASES_DIR)/empty.txt))
	$(call clock_case_sessions,$(CLOCK_TREE_DIR),$(CLOCK_TREE_CASES_DIR)/sessions)
	$(PYTHON) tests/cases/clock_tree_missing_section.py $(CLOCK_TREE_CASES_DIR)/sessions $(CLOCK_TREE_CASES_DIR)/missing_section \
	    $(CLOCK_CASE_SESSION_COUNT) $(CLOCK_CASE_SPOILED)
	$(call clock_tree_case,clock_tree_missing_section,$(PYTHON) scripts/clock_tree_table.py \
	    --sessions $(CLOCK_TREE_CASES_DIR)/missing_section --revisions $(CLOCK_TREE_CASE_REVISIONS) \
	    --out $(CLOCK_TREE_CASES_DIR)/missing_section.rst)
	$(PYTHON) tests/cases/clock_tree_no_span.py $(CLOCK_TREE_CASES_DIR)/sessions $(CLOCK_TREE_CASES_DIR)/no_span \
	    $(CLOCK_CASE_SESSION_COUNT)
	$(call clock_tree_case,clock_tree_no_span,$(PYTHON) scripts/clock_tree_table.py \
	    --sessions $(CLOCK_TREE_CASES_DIR)/no_span --revisions $(CLOCK_TREE_CASE_REVISIONS) \
	    --out $(CLOCK_TREE_CASES_DIR)/no_span.rst)
	@for report in $(CLOCK_TREE_CASE_REPORTS); do \
	    if [ -e $$report ]; then echo "$$report: written for a bad input"; exit 1; fi; \
	done

# ---------------------------------------------------------------
# Clock slew: every clock network pin against the clock-path limit
# ---------------------------------------------------------------

CLOCK_SLEW_DIR         ?= $(BUILD)/clock_slew
CLOCK_SLEW_CASES_DIR   ?= $(BUILD)/clock_slew_cases
CLOCK_SLEW_LAYOUT      ?= $(LAYOUT_DIR)
CLOCK_SLEW_CONSTRAINTS ?= constraints

CLOCK_SLEW_INPUTS   = scripts/clock_slew_check.tcl flow/settings.tcl $(wildcard $(CLOCK_SLEW_CONSTRAINTS)/*.sdc)
CLOCK_SLEW_SESSIONS = $(foreach revision,$(CLOCK_TREE_REVISIONS),$(foreach mode,$(CLOCK_TREE_MODES), \
                          $(foreach corner,$(CLOCK_TREE_CORNERS),$(CLOCK_SLEW_DIR)/$(revision)_$(mode)_$(corner).txt)))

.PHONY: clock-slew clock-slew-cases

clock_slew_env = $(call revision_period_env,$(1)) \
                 CLOCK_SLEW_REVISION=$(1) CLOCK_SLEW_MODE=$(2) CLOCK_SLEW_CORNER=$(3)

# A session over the limit writes its report and exits 1. The report is
# kept, so that the table lists the session, and the table fails on it.
# A session that ends without a report fails here.
# $(1) revision, $(2) mode, $(3) corner
define clock_slew_session
$(CLOCK_SLEW_DIR)/$(1)_$(2)_$(3).txt: $(CLOCK_SLEW_LAYOUT)/$(1).odb $(CLOCK_SLEW_LAYOUT)/$(1).$(3).spef $(CLOCK_SLEW_INPUTS)
	@mkdir -p $(CLOCK_SLEW_DIR)
	@rm -f $$@
	@echo "clock slew: $(1) $(2) $(3)"
	@$(call clock_slew_env,$(1),$(2),$(3)) CLOCK_SLEW_DB=$(CLOCK_SLEW_LAYOUT)/$(1).odb \
	    CLOCK_SLEW_SPEF=$(CLOCK_SLEW_LAYOUT)/$(1).$(3).spef CLOCK_SLEW_SDC=$(CLOCK_SLEW_CONSTRAINTS)/irsina_ntt_$(2).sdc \
	    CLOCK_SLEW_REPORT=$$@ $(PNR) -exit scripts/clock_slew_check.tcl > $(CLOCK_SLEW_DIR)/$(1)_$(2)_$(3).log 2>&1 \
	    || { grep '^FAIL' $(CLOCK_SLEW_DIR)/$(1)_$(2)_$(3).log || tail -n 20 $(CLOCK_SLEW_DIR)/$(1)_$(2)_$(3).log; \
	         test -f $$@ || { echo "clock slew: failed, see $(CLOCK_SLEW_DIR)/$(1)_$(2)_$(3).log"; exit 1; }; }
endef

$(foreach revision,$(CLOCK_TREE_REVISIONS),$(foreach mode,$(CLOCK_TREE_MODES),$(foreach corner,$(CLOCK_TREE_CORNERS), \
    $(eval $(call clock_slew_session,$(revision),$(mode),$(corner))))))

# The table is written again on each call, and its exit is the verdict.
clock-slew: $(CLOCK_SLEW_SESSIONS) scripts/clock_slew_table.py
	$(PYTHON) scripts/clock_slew_table.py --sessions $(CLOCK_SLEW_DIR) --revisions $(CLOCK_TREE_REVISIONS) \
	    --out $(CLOCK_SLEW_DIR)/clock_slew.rst

# ---------------------------------------------------------------
# Clock slew: bad inputs
# ---------------------------------------------------------------

# $(1) case, $(2) a command that must fail with the FAIL line that the
# case names in its expect line
define clock_slew_case
	@expect=$$(sed -n 's/^# expect: //p' $(wildcard tests/cases/$(1).*)); \
	test -n "$$expect" || { echo "$(1): no expect line"; exit 1; }; \
	if $(2) > $(CLOCK_SLEW_CASES_DIR)/$(1).log 2>&1; then \
	    echo "$(1): the check passed a bad input"; exit 1; \
	fi; \
	if ! grep -q "^FAIL .*$$expect" $(CLOCK_SLEW_CASES_DIR)/$(1).log; then \
	    echo "$(1): the check failed without '$$expect'"; tail -n 20 $(CLOCK_SLEW_CASES_DIR)/$(1).log; exit 1; \
	fi; \
	echo "$(1): failed as expected: $$(grep -m1 "^FAIL .*$$expect" $(CLOCK_SLEW_CASES_DIR)/$(1).log)"
endef

# $(1) the session's constraints, parasitics and report
clock_slew_case_session = $(call clock_slew_env,final,func,slow) CLOCK_SLEW_DB=$(CLOCK_SLEW_LAYOUT)/final.odb \
                          $(1) $(PNR) -exit scripts/clock_slew_check.tcl

# A copy of every mode's constraints, for a case that spoils one file
# $(1) folder
clock_slew_constraints = rm -rf $(1) && mkdir -p $(1) && cp $(CLOCK_SLEW_CONSTRAINTS)/*.sdc $(1)/

CLOCK_SLEW_CASE_REPORTS = $(addprefix $(CLOCK_SLEW_CASES_DIR)/,no_limit.txt spef_missing.txt clock_cut.txt \
                            no_worst_line.rst)
CLOCK_SLEW_SLOW_SPEF    = $(CLOCK_SLEW_LAYOUT)/final.slow.spef

clock-slew-cases: $(CLOCK_SLEW_LAYOUT)/final.odb $(CLOCK_SLEW_SLOW_SPEF) $(CLOCK_SLEW_INPUTS) $(CLOCK_SLEW_SESSIONS)
	@mkdir -p $(CLOCK_SLEW_CASES_DIR)
	@rm -f $(CLOCK_SLEW_CASE_REPORTS) $(CLOCK_SLEW_CASES_DIR)/tight_limit.txt
	$(call clock_slew_constraints,$(CLOCK_SLEW_CASES_DIR)/no_limit)
	sed -i -f tests/cases/clock_slew_no_limit.sed $(CLOCK_SLEW_CASES_DIR)/no_limit/irsina_ntt_ports.sdc
	! grep -q -e '^[^#]*-clock_path' $(CLOCK_SLEW_CASES_DIR)/no_limit/*.sdc
	$(call clock_slew_case,clock_slew_no_limit,$(call clock_slew_case_session, \
	    CLOCK_SLEW_SDC=$(CLOCK_SLEW_CASES_DIR)/no_limit/irsina_ntt_func.sdc CLOCK_SLEW_SPEF=$(CLOCK_SLEW_SLOW_SPEF) \
	    CLOCK_SLEW_REPORT=$(CLOCK_SLEW_CASES_DIR)/no_limit.txt))
	$(call clock_slew_constraints,$(CLOCK_SLEW_CASES_DIR)/tight_limit)
	sed -i -f tests/cases/clock_slew_tight_limit.sed $(CLOCK_SLEW_CASES_DIR)/tight_limit/irsina_ntt_ports.sdc
	grep -q '^[[:space:]]*set_max_transition -clock_path 0.01 ' $(CLOCK_SLEW_CASES_DIR)/tight_limit/irsina_ntt_ports.sdc
	$(call clock_slew_case,clock_slew_tight_limit,$(call clock_slew_case_session, \
	    CLOCK_SLEW_SDC=$(CLOCK_SLEW_CASES_DIR)/tight_limit/irsina_ntt_func.sdc CLOCK_SLEW_SPEF=$(CLOCK_SLEW_SLOW_SPEF) \
	    CLOCK_SLEW_REPORT=$(CLOCK_SLEW_CASES_DIR)/tight_limit.txt))
	sh tests/cases/clock_slew_spef_missing.sh $(CLOCK_SLEW_CASES_DIR)/missing.spef
	$(call clock_slew_case,clock_slew_spef_missing,$(call clock_slew_case_session, \
	    CLOCK_SLEW_SDC=$(CLOCK_SLEW_CONSTRAINTS)/irsina_ntt_func.sdc CLOCK_SLEW_SPEF=$(CLOCK_SLEW_CASES_DIR)/missing.spef \
	    CLOCK_SLEW_REPORT=$(CLOCK_SLEW_CASES_DIR)/spef_missing.txt))
	PYTHON=$(PYTHON) sh tests/cases/clock_slew_spef_clock_cut.sh $(CLOCK_SLEW_SLOW_SPEF) $(CLOCK_SLEW_CASES_DIR)/clock_cut.spef
	$(call clock_slew_case,clock_slew_spef_clock_cut,$(call clock_slew_case_session, \
	    CLOCK_SLEW_SDC=$(CLOCK_SLEW_CONSTRAINTS)/irsina_ntt_func.sdc CLOCK_SLEW_SPEF=$(CLOCK_SLEW_CASES_DIR)/clock_cut.spef \
	    CLOCK_SLEW_REPORT=$(CLOCK_SLEW_CASES_DIR)/clock_cut.txt))
	$(call clock_case_sessions,$(CLOCK_SLEW_DIR),$(CLOCK_SLEW_CASES_DIR)/sessions)
	$(PYTHON) tests/cases/clock_slew_no_worst_line.py $(CLOCK_SLEW_CASES_DIR)/sessions $(CLOCK_SLEW_CASES_DIR)/no_worst_line \
	    $(CLOCK_CASE_SESSION_COUNT)
	$(call clock_slew_case,clock_slew_no_worst_line,$(PYTHON) scripts/clock_slew_table.py \
	    --sessions $(CLOCK_SLEW_CASES_DIR)/no_worst_line --revisions $(CLOCK_TREE_CASE_REVISIONS) \
	    --out $(CLOCK_SLEW_CASES_DIR)/no_worst_line.rst)
	@for report in $(CLOCK_SLEW_CASE_REPORTS); do \
	    if [ -e $$report ]; then echo "$$report: written for a bad input"; exit 1; fi; \
	done
