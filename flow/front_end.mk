# ---------------------------------------------------------------
# front_end.mk : GDS comparison of the layers below mcon
# ---------------------------------------------------------------

# Included after flow/stages_late.mk, whose LAYOUT_PYTHON, PLATFORM_DIR and
# GDS rule it takes on.
FRONT_END_DIR     ?= $(BUILD)/front_end
FRONT_END_THREADS ?= 4
FRONT_END_MAPS     = --map $(PLATFORM_DIR)/sky130hd.lyt --map $(PDK_ROOT)/sky130A/libs.tech/klayout/tech/sky130A.lyp

# The GDS writer puts the DEF placement blockages on PLACEMENT_BLK, which
# the map lacks, so KLayout numbers that layer 14/0. It is named here to
# keep it compared rather than failed as unknown.
FRONT_END_KNOWN = --known 14/0=PLACEMENT_BLK

FRONT_END_COMPARE = $(LAYOUT_PYTHON) scripts/compare_front_end.py $(FRONT_END_MAPS) $(FRONT_END_KNOWN) \
                    --threads $(FRONT_END_THREADS)

.PHONY: check-front-end check-front-end-cases

# ---------------------------------------------------------------
# Base revision against the metal-only revision
# ---------------------------------------------------------------

check-front-end: $(LAYOUT_DIR)/eco.gds $(LAYOUT_DIR)/metal.gds
	@mkdir -p $(FRONT_END_DIR)
	$(FRONT_END_COMPARE) --report $(FRONT_END_DIR)/eco_metal.txt $^ > $(FRONT_END_DIR)/eco_metal.log 2>&1 \
	    || { tail -n 5 $(FRONT_END_DIR)/eco_metal.log; echo "check-front-end: see $(FRONT_END_DIR)/eco_metal.txt"; exit 1; }
	@tail -n 1 $(FRONT_END_DIR)/eco_metal.txt

# ---------------------------------------------------------------
# Bad input
# ---------------------------------------------------------------

# The clean copy is read and written again by KLayout, as the drawn one is.
check-front-end-cases: $(LAYOUT_DIR)/eco.gds
	@mkdir -p $(FRONT_END_DIR)/cases
	@rm -f $(FRONT_END_DIR)/cases/*.gds $(FRONT_END_DIR)/cases/*.txt
	$(LAYOUT_PYTHON) tests/cases/fe_drawn_poly.py $< $(FRONT_END_DIR)/cases/clean.gds $(FRONT_END_DIR)/cases/drawn_poly.gds
	$(FRONT_END_COMPARE) --report $(FRONT_END_DIR)/cases/clean.txt $< $(FRONT_END_DIR)/cases/clean.gds \
	    > $(FRONT_END_DIR)/cases/clean.log 2>&1 \
	    || { tail -n 5 $(FRONT_END_DIR)/cases/clean.log; echo "fe_clean: the comparison failed a clean copy"; exit 1; }
	@echo "fe_clean: passed as expected: $$(tail -n 1 $(FRONT_END_DIR)/cases/clean.txt)"
	@if $(FRONT_END_COMPARE) --report $(FRONT_END_DIR)/cases/drawn_poly.txt $< $(FRONT_END_DIR)/cases/drawn_poly.gds \
	    > $(FRONT_END_DIR)/cases/drawn_poly.log 2>&1; then \
	    echo "fe_drawn_poly: the comparison passed a drawn poly rectangle"; exit 1; fi
	@grep -qx 'FAIL front-end layers differ: poly.drawing 66/20' $(FRONT_END_DIR)/cases/drawn_poly.txt \
	    || { tail -n 5 $(FRONT_END_DIR)/cases/drawn_poly.log; echo "fe_drawn_poly: failed without naming poly alone"; exit 1; }
	@echo "fe_drawn_poly: failed as expected: $$(tail -n 1 $(FRONT_END_DIR)/cases/drawn_poly.txt)"
