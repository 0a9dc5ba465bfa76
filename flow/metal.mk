# ---------------------------------------------------------------
# metal.mk : the metal-only change on the 75 MHz database
# ---------------------------------------------------------------

# Included after flow/stages_late.mk. The change is wired from spare cells
# on the ECO revision's routed database; only the tile has spares.
METAL_CONFIG ?= signoff/irsina_ntt_metal.toml
METAL_LAYOUT_INPUTS  = $(LATE_SDC) $(LATE_LIBRARY) flow/settings_eco.tcl flow/settings_metal.tcl flow/metal_eco.tcl \
                flow/finish.tcl flow/extract.tcl flow/views.tcl
METAL_LAYOUT_ENV     = $(LATE_ENV) ECO_PERIOD=$(ECO_PERIOD) CORE_PERIOD=$(ECO_PERIOD)

.PHONY: metal

$(LAYOUT_DIR)/metal.stamp: $(METAL_LAYOUT_INPUTS) $(LAYOUT_DIR)/eco.odb FORCE
	$(call content_stamp,$@,$(METAL_LAYOUT_INPUTS) $(LAYOUT_DIR)/eco.def $(LAYOUT_DIR)/eco.slow.spef $(LAYOUT_DIR)/scan_chains.txt,$(ECO_PERIOD))

# Edit and route, then the hand-off views, then timing in every mode
# against the ECO's margin, which stops the stage on a miss
$(addprefix $(LAYOUT_DIR)/metal.,$(HAND_OFF_VIEWS)) $(LAYOUT_DIR)/metal_record.txt $(LAYOUT_DIR)/metal_scan_chains.txt &: \
        $(LAYOUT_DIR)/metal.stamp
	$(call run_measured,$(METAL_LAYOUT_ENV) $(PNR) -exit flow/metal_eco.tcl,$(LAYOUT_DIR)/metal_edit.log)
	@grep -E '^metal:|Number of violations|ANT-000' $(LAYOUT_DIR)/metal_edit.log | tail -n 4
	$(call hand_off,$(LAYOUT_DIR)/metal_edit.odb,$(LAYOUT_DIR)/metal,CORE_PERIOD=$(ECO_PERIOD))
	$(call run_measured,$(METAL_LAYOUT_ENV) METAL_STEP=timing METAL_INPUT=$(LAYOUT_DIR)/metal.odb \
	    METAL_SLOW_SPEF=$(LAYOUT_DIR)/metal.slow.spef METAL_FAST_SPEF=$(LAYOUT_DIR)/metal.fast.spef \
	    $(PNR) -exit flow/metal_eco.tcl,$(LAYOUT_DIR)/metal_timing.log)
	@cat $(LAYOUT_DIR)/metal_timing.txt

# Nets whose wiring changed though the change did not touch them
$(LAYOUT_DIR)/metal_rerouted.txt: $(LAYOUT_DIR)/metal.def $(LAYOUT_DIR)/eco.def scripts/rerouted_nets.py
	$(PYTHON) scripts/rerouted_nets.py --before $(LAYOUT_DIR)/eco.def --after $(LAYOUT_DIR)/metal.def \
	    --touched $(LAYOUT_DIR)/metal_record.txt --out $@

metal: $(addprefix $(LAYOUT_DIR)/metal.,$(HAND_OFF_VIEWS)) $(LAYOUT_DIR)/metal.gds $(LAYOUT_DIR)/metal_rerouted.txt
