# ---------------------------------------------------------------
# stages_late.mk : clock tree, routing, hand-off views and ECO
# ---------------------------------------------------------------

# Included after flow/flow.mk, whose LAYOUT_* variables, content_stamp and
# placed database it takes on.
LAYOUT_PYTHON  ?= $(if $(PYTHON_EXE),$(PYTHON_EXE),python3)
PLATFORM_DIR   ?= $(FLOW_HOME)/platforms/sky130hd
SRAM_DIR       ?= $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
SRAM_CELL      ?= sky130_sram_1kbyte_1rw1r_32x256_8
SRAM_GATE_AREA ?= 0.06
ECO_PERIOD     ?= 13.333
ECO_ROUNDS     ?= 3

LATE_LIBRARY = $(FLOW_LIBRARY) flow/settings_late.tcl flow/reports.tcl
LATE_SDC     = $(LAYOUT_SDC) $(wildcard constraints/*.sdc)
LATE_ENV     = $(LAYOUT_ENV) SRAM_GATE_AREA=$(SRAM_GATE_AREA) SPARE_CELLS=$(SPARE_CELLS)

# Wall time and peak memory of each session go beside its log.
define run_measured
	@echo "layout: $(2)"
	@/usr/bin/time -f '$(notdir $(basename $(2))): %e s wall, %M kB peak' -o $(basename $(2)).time env \
	    $(1) > $(2) 2>&1 || { tail -n 40 $(2); echo "layout: failed, see $(2)"; exit 1; }
	@cat $(basename $(2)).time
endef

# Netlists, parasitics, abstract and constraints of one routed database,
# then a Liberty view a corner, each in a session of its own
define hand_off
	$(call run_measured,$(LATE_ENV) $(3) FINISH_INPUT=$(1) FINISH_OUTPUT=$(2) $(PNR) -exit flow/finish.tcl,$(2).log)
	$(call run_measured,$(LATE_ENV) $(3) FINISH_OUTPUT=$(2) VIEW_CORNER=slow $(PNR) -exit flow/views.tcl,$(2).slow.log)
	$(call run_measured,$(LATE_ENV) $(3) FINISH_OUTPUT=$(2) VIEW_CORNER=fast $(PNR) -exit flow/views.tcl,$(2).fast.log)
	$(call run_measured,$(LATE_ENV) $(3) FINISH_OUTPUT=$(2) VIEW_CORNER=typ $(PNR) -exit flow/views.tcl,$(2).typ.log)
	@grep -hE '^(slack|port registers|clock pin slew)' $(2).slow.log $(2).fast.log $(2).typ.log
endef

HAND_OFF_VIEWS = odb def v pg.v lef sdc pins slow.spef fast.spef typ.spef slow.lib fast.lib typ.lib

.PHONY: spares cts recover route final eco layout_pictures

# ---------------------------------------------------------------
# Spare cells
# ---------------------------------------------------------------

# The tile holds spare cell groups from placement on; the derivative sets
# SPARE_CELLS = 0 and its tree starts from the placement itself.
SPARE_CELLS ?= 1
CTS_START    = $(LAYOUT_DIR)/$(if $(filter 1,$(SPARE_CELLS)),2_spares,2_place)

SPARE_INPUTS = $(FLOW_LIBRARY) flow/spares.tcl

$(LAYOUT_DIR)/spares.stamp: $(SPARE_INPUTS) $(LAYOUT_DIR)/2_place.odb FORCE
	$(call content_stamp,$@,$(SPARE_INPUTS) $(LAYOUT_DIR)/2_place.def,)

$(LAYOUT_DIR)/2_spares.odb $(LAYOUT_DIR)/2_spares.def $(LAYOUT_DIR)/spares.txt &: $(LAYOUT_DIR)/spares.stamp
	$(call run_measured,$(LATE_ENV) $(PNR) -exit flow/spares.tcl,$(LAYOUT_DIR)/2_spares.log)
	@head -n 17 $(LAYOUT_DIR)/spares.txt

spares: $(LAYOUT_DIR)/2_spares.odb

# ---------------------------------------------------------------
# Clock tree
# ---------------------------------------------------------------

CTS_INPUTS = $(LATE_SDC) $(LATE_LIBRARY) flow/cts.tcl flow/clock_structure.tcl flow/clock_balance.tcl flow/shift_hold.tcl $(PNR_HOOKS) $(PNR_POWER_HOOKS)

$(LAYOUT_DIR)/cts.stamp: $(CTS_INPUTS) $(CTS_START).odb FORCE
	$(call content_stamp,$@,$(CTS_INPUTS) $(CTS_START).def,$(SPARE_CELLS))

$(LAYOUT_DIR)/3_cts.odb $(LAYOUT_DIR)/3_cts.def &: $(LAYOUT_DIR)/cts.stamp
	$(call run_measured,$(LATE_ENV) $(PNR) -exit flow/cts.tcl,$(LAYOUT_DIR)/3_cts.log)
	@grep -E '^(slack|port registers|clock net)' $(LAYOUT_DIR)/3_cts.log
	$(call run_measured,$(LATE_ENV) $(PNR) -exit flow/shift_hold.tcl,$(LAYOUT_DIR)/3_cts_shift.log)
	@grep -E '^slack' $(LAYOUT_DIR)/3_cts_shift.log

cts: $(LAYOUT_DIR)/3_cts.odb

# ---------------------------------------------------------------
# Power recovery
# ---------------------------------------------------------------

# A level that sets POWER_RECOVERY routes from the recovered database.
POWER_RECOVERY ?= 0
ROUTE_START     = $(LAYOUT_DIR)/$(if $(filter 1,$(POWER_RECOVERY)),3_recover,3_cts)

RECOVER_INPUTS = $(LATE_SDC) $(LATE_LIBRARY) flow/recover.tcl

$(LAYOUT_DIR)/recover.stamp: $(RECOVER_INPUTS) $(LAYOUT_DIR)/3_cts.odb FORCE
	$(call content_stamp,$@,$(RECOVER_INPUTS) $(LAYOUT_DIR)/3_cts.def,)

$(LAYOUT_DIR)/3_recover.odb $(LAYOUT_DIR)/3_recover.def &: $(LAYOUT_DIR)/recover.stamp
	$(call run_measured,$(LATE_ENV) $(PNR) -exit flow/recover.tcl,$(LAYOUT_DIR)/3_recover.log)
	@grep -E '^(slack|port registers|Design area)' $(LAYOUT_DIR)/3_recover.log

recover: $(LAYOUT_DIR)/3_recover.odb

# ---------------------------------------------------------------
# Routing
# ---------------------------------------------------------------

ROUTE_INPUTS = $(LATE_SDC) $(LATE_LIBRARY) flow/route.tcl flow/clock_balance.tcl flow/extract.tcl flow/antenna_check.tcl $(PNR_POWER_HOOKS)

$(LAYOUT_DIR)/route.stamp: $(ROUTE_INPUTS) $(ROUTE_START).odb FORCE
	$(call content_stamp,$@,$(ROUTE_INPUTS) $(ROUTE_START).def,$(SRAM_GATE_AREA))

$(LAYOUT_DIR)/4_route.odb $(LAYOUT_DIR)/4_route.def &: $(LAYOUT_DIR)/route.stamp
	$(call run_measured,$(LATE_ENV) $(PNR) -exit flow/route.tcl,$(LAYOUT_DIR)/4_route.log)
	@grep -E '^slack|GRT-9010|GRT-9011' $(LAYOUT_DIR)/4_route.log
	@grep -E 'Number of violations' $(LAYOUT_DIR)/4_route.log | tail -n 1

route: $(LAYOUT_DIR)/4_route.odb

# ---------------------------------------------------------------
# Hand-off views of the base
# ---------------------------------------------------------------

FINAL_INPUTS = $(LATE_SDC) $(LATE_LIBRARY) flow/finish.tcl flow/extract.tcl flow/views.tcl

$(LAYOUT_DIR)/final.stamp: $(FINAL_INPUTS) $(LAYOUT_DIR)/4_route.odb FORCE
	$(call content_stamp,$@,$(FINAL_INPUTS) $(LAYOUT_DIR)/4_route.def,)

$(addprefix $(LAYOUT_DIR)/final.,$(HAND_OFF_VIEWS)) &: $(LAYOUT_DIR)/final.stamp
	$(call hand_off,$(LAYOUT_DIR)/4_route.odb,$(LAYOUT_DIR)/final,)

# The SRAM's LEF with a gate area on each input, as the router assumed it
SRAM_ANTENNA_LEF = $(LAYOUT_DIR)/$(SRAM_CELL).antenna.lef

$(SRAM_ANTENNA_LEF): $(SRAM_DIR)/lef/$(SRAM_CELL).lef
	@mkdir -p $(dir $@)
	sed '/DIRECTION INPUT ;/a\      ANTENNAGATEAREA $(SRAM_GATE_AREA) ;' $< > $@

# The routing stage's antenna check of its result reads it too
$(LAYOUT_DIR)/route.stamp: $(SRAM_ANTENNA_LEF)

GDS_SOURCES = --lyt $(PLATFORM_DIR)/sky130hd.lyt \
              --lef $(PLATFORM_DIR)/lef/sky130_fd_sc_hd.tlef \
              --lef $(PLATFORM_DIR)/lef/sky130_fd_sc_hd_merged.lef \
              --lef $(SRAM_ANTENNA_LEF) \
              --gds $(PLATFORM_DIR)/gds/sky130_fd_sc_hd.gds \
              --gds $(SRAM_DIR)/gds/$(SRAM_CELL).gds

$(LAYOUT_DIR)/%.gds: $(LAYOUT_DIR)/%.def $(SRAM_ANTENNA_LEF) scripts/gds_merge.py
	$(call run_measured,$(LAYOUT_PYTHON) scripts/gds_merge.py --def $< $(GDS_SOURCES) --out $@,$(LAYOUT_DIR)/$*.gds.log)

final: $(addprefix $(LAYOUT_DIR)/final.,$(HAND_OFF_VIEWS)) $(LAYOUT_DIR)/final.gds

# ---------------------------------------------------------------
# Pictures
# ---------------------------------------------------------------

$(LAYOUT_DIR)/4_route.png: $(LAYOUT_DIR)/4_route.def flow/picture.tcl
	$(call run_logged,DEF_FILE=$< IMAGE_FILE=$@ QT_QPA_PLATFORM=offscreen $(OPENROAD) -exit flow/picture.tcl,$(LAYOUT_DIR)/4_route_picture.log)

# The README's picture, 640 pixels wide
$(LAYOUT_DIR)/layout_small.png: $(LAYOUT_DIR)/4_route.png
	convert $< -resize 640x $@

# The base's core_clk distribution, driver to loads, over the die and macros
$(LAYOUT_DIR)/clock_tree.png: $(LAYOUT_DIR)/final.def $(LAYOUT_DIR)/final.v scripts/clock_picture.py
	$(LAYOUT_PYTHON) scripts/clock_picture.py --def $(LAYOUT_DIR)/final.def --netlist $(LAYOUT_DIR)/final.v \
	    --macro-lef $(SRAM_DIR)/lef/sky130_sram_1kbyte_1rw1r_32x256_8.lef --clock core_clk --out $@

layout_pictures: $(LAYOUT_DIR)/2_place.png $(LAYOUT_DIR)/4_route.png $(LAYOUT_DIR)/layout_small.png \
                 $(LAYOUT_DIR)/clock_tree.png

# ---------------------------------------------------------------
# Timing ECO at 75 MHz
# ---------------------------------------------------------------

# Each round repairs the previous round's database against its extracted
# parasitics (the base's, or sign-off's where ECO_SLOW_SPEF and
# ECO_FAST_SPEF name them), then is extracted and timed in every mode. The
# rounds stop once a round holds the setup margin with hold met, gains
# nothing or goes over the disturbance limit, and the best round is the
# ECO's database.
ECO_INPUTS     = $(LATE_SDC) $(LATE_LIBRARY) flow/settings_eco.tcl flow/eco.tcl flow/frozen_base.tcl flow/finish.tcl flow/extract.tcl flow/views.tcl $(PNR_HOOKS)
ECO_SLOW_SPEF ?= $(LAYOUT_DIR)/final.slow.spef
ECO_FAST_SPEF ?= $(LAYOUT_DIR)/final.fast.spef
ECO_ENV        = $(LATE_ENV) ECO_PERIOD=$(ECO_PERIOD) CORE_PERIOD=$(ECO_PERIOD)

$(LAYOUT_DIR)/eco.stamp: $(ECO_INPUTS) $(LAYOUT_DIR)/4_route.odb $(LAYOUT_DIR)/final.slow.spef FORCE
	$(call content_stamp,$@,$(ECO_INPUTS) $(LAYOUT_DIR)/4_route.def $(ECO_SLOW_SPEF) $(ECO_FAST_SPEF),$(ECO_PERIOD) $(ECO_ROUNDS))

$(addprefix $(LAYOUT_DIR)/eco.,$(HAND_OFF_VIEWS)) &: $(LAYOUT_DIR)/eco.stamp
	@rm -f $(LAYOUT_DIR)/eco_round_*
	@input=$(LAYOUT_DIR)/4_route.odb; slow=$(ECO_SLOW_SPEF); fast=$(ECO_FAST_SPEF); best=; \
	for round in $$(seq 1 $(ECO_ROUNDS)); do \
	    prefix=$(LAYOUT_DIR)/eco_round_$$round; \
	    echo "layout: $$prefix.eco.log"; \
	    /usr/bin/time -f "eco_round_$$round.eco: %e s wall, %M kB peak" -o $$prefix.eco.time \
	        env $(ECO_ENV) ECO_ROUND=$$round ECO_INPUT=$$input ECO_SLOW_SPEF=$$slow ECO_FAST_SPEF=$$fast \
	        $(PNR) -exit flow/eco.tcl > $$prefix.eco.log 2>&1 || { tail -n 40 $$prefix.eco.log; exit 1; }; \
	    cat $$prefix.eco.time; \
	    if [ ! -f $$prefix.odb ]; then cat $$prefix.txt; echo "eco: round $$round dropped"; break; fi; \
	    $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) eco_hand_off \
	        ECO_HAND_OFF_INPUT=$$prefix.odb ECO_HAND_OFF_OUTPUT=$$prefix || exit 1; \
	    echo "layout: $$prefix.timing.log"; \
	    /usr/bin/time -f "eco_round_$$round.timing: %e s wall, %M kB peak" -o $$prefix.timing.time \
	        env $(ECO_ENV) ECO_STEP=timing ECO_ROUND=$$round ECO_INPUT=$$prefix.odb \
	        ECO_SLOW_SPEF=$$prefix.slow.spef ECO_FAST_SPEF=$$prefix.fast.spef \
	        $(PNR) -exit flow/eco.tcl > $$prefix.timing.log 2>&1 || { tail -n 40 $$prefix.timing.log; exit 1; }; \
	    cat $$prefix.timing.time $$prefix.txt; \
	    best=$$(sed -n 's/^best_round *//p' $$prefix.txt); \
	    input=$$prefix.odb; slow=$$prefix.slow.spef; fast=$$prefix.fast.spef; \
	    if grep -q '^next_round *no' $$prefix.txt; then break; fi; \
	done; \
	test -n "$$best" || { echo "eco: no round within the disturbance limit"; exit 1; }; \
	grep -q '^hold_met *yes' $(LAYOUT_DIR)/eco_round_$$best.txt || { echo "eco: no round meets hold in every mode"; exit 1; }; \
	echo "eco: round $$best is the result"; \
	grep '^under_margin' $(LAYOUT_DIR)/eco_round_$$best.txt || true; \
	for view in $(HAND_OFF_VIEWS) slow.log fast.log typ.log; do cp $(LAYOUT_DIR)/eco_round_$$best.$$view $(LAYOUT_DIR)/eco.$$view; done

.PHONY: eco_hand_off
eco_hand_off:
	$(call hand_off,$(ECO_HAND_OFF_INPUT),$(ECO_HAND_OFF_OUTPUT),CORE_PERIOD=$(ECO_PERIOD))

eco: $(addprefix $(LAYOUT_DIR)/eco.,$(HAND_OFF_VIEWS)) $(LAYOUT_DIR)/eco.gds
