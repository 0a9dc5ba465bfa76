# ---------------------------------------------------------------
# power_measures.mk : the low-power part's measures, each taken out
# ---------------------------------------------------------------

# Each measure is judged by the sign-off's power on the workload with the
# measure taken out of the low-power part, in a copy of the RTL: the macro
# gates held open (an idle port then sees edges with its select off), the
# register gates turned back into load enables (scripts/ungate_registers.py),
# or the layout built without the power flow.
MEASURE_DIR = build/lp_measures
MEASURES    = no_macro_gates no_register_gates no_recovery

no_macro_gates_FILES    = rtl_lp/sram_bank.v
no_macro_gates_EDIT     = sed -e 's/\.GATE ([^)]*)/.GATE (1'"'"'b1)/'
no_register_gates_EDIT  = $(PYTHON) scripts/ungate_registers.py
no_register_gates_FILES = rtl_lp/load_engine.v rtl_lp/load_share.v rtl_lp/mask_reduce.v rtl_lp/store_share.v \
                          rtl_lp/rand_buffer.v

no_recovery_FILES       =
no_recovery_FLOW        = POWER_RECOVERY=0 SETUP_MARGIN=0.05

.PHONY: power-measures

# The pattern rule below runs every time it is asked for: make looks for no
# pattern rule behind a phony target, so these targets are not declared so.

# The variant's sources, file list and design file. Every edited file must
# change, so an edit that no longer matches stops the build.
$(MEASURE_DIR)/%/files.f: rtl_lp/files.f designs/irsina_ntt_lp.json $(RTL_SOURCES) flow/power_measures.mk \
                          scripts/ungate_registers.py
	@rm -rf $(MEASURE_DIR)/$*/rtl && mkdir -p $(MEASURE_DIR)/$*/rtl
	@for source in $($*_FILES); do \
	    $($*_EDIT) $$source > $(MEASURE_DIR)/$*/rtl/$$(basename $$source) || exit 1; \
	    if cmp -s $$source $(MEASURE_DIR)/$*/rtl/$$(basename $$source); then \
	        echo "power measure $*: the edit leaves $$source unchanged"; exit 1; fi; \
	done
	$(PYTHON) -c "import json, os, sys; \
	    changed = {'$(MEASURE_DIR)/$*/rtl/' + os.path.basename(f): f for f in '$($*_FILES)'.split()}; \
	    lines = [l.split('#')[0].strip() for l in open('rtl_lp/files.f')]; \
	    files = [next((k for k, v in changed.items() if v == l), l) for l in lines if l]; \
	    open('$@', 'w').write('\n'.join(files) + '\n'); \
	    design = json.load(open('designs/irsina_ntt_lp.json')); design['files'] = files; \
	    json.dump(design, open('$(MEASURE_DIR)/$*/design.json', 'w'), indent=2)"

power-measure-%: $(MEASURE_DIR)/%/files.f
	$(MAKE) --no-print-directory DESIGN_NAME=irsina_ntt_lp BUILD=$(MEASURE_DIR)/$* RTL_LIST=$(MEASURE_DIR)/$*/files.f \
	    $($*_FLOW) final
	$(SIGNOFF) run signoff/irsina_ntt_lp.toml -j $(SIGNOFF_THREADS) --only power -D build=$(MEASURE_DIR)/$* \
	    -D design_file=$(MEASURE_DIR)/$*/design.json --out $(MEASURE_DIR)/$*/signoff

# The part beside its variants and the 75 MHz revision, by group and unit
MEASURE_REVISIONS = irsina_ntt-eco:build/signoff/irsina_ntt-eco irsina_ntt_lp:build/lp/signoff/irsina_ntt_lp \
                    $(foreach measure,$(MEASURES),irsina_ntt_lp/$(measure):$(MEASURE_DIR)/$(measure)/signoff)

power-measures: $(addprefix power-measure-,$(MEASURES))
	$(PYTHON) scripts/power_table.py $(foreach entry,$(MEASURE_REVISIONS),--revision $(subst :, ,$(entry))) \
	    --out $(MEASURE_DIR)/power_measures.rst
