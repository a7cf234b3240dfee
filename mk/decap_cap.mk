# DECOUPLING CELLS
# Supply capacitance of the kit's decap cells from an AC analysis of their
# transistor netlists with the kit's device models, at slow and typical, with
# their leakage from the Liberty and their size from the LEF. The decks are
# written at run time under DECAP_DIR/spice.
DECAP_DIR ?= $(BUILD)/power
DECAP_MEASURED_CELLS := sg13g2_decap_8 sg13g2_decap_4
DECAP_MEASURE = $(PYTHON) -B scripts/decap_cap.py \
    --netlist $(KIT)/sg13g2_stdcell/spice/sg13g2_stdcell.spice \
    --models $(PDK_ROOT)/ihp-sg13g2/libs.tech/ngspice \
    --slow-liberty $(KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
    --typ-liberty $(KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
    --lef $(PLATFORM)/lef/sg13g2_stdcell.lef

.PHONY: decap-cap decap-cap-selftest
decap-cap:
	mkdir -p $(DECAP_DIR)
	$(DECAP_MEASURE) --cells $(DECAP_MEASURED_CELLS) --output $(DECAP_DIR)

# The bad input adds sg13g2_fill_2, which has no transistors, beside a decap
# cell in the same decks. The run must fail on the fill cell's zero
# capacitance and write no results.
decap-cap-selftest:
	rm -rf $(DECAP_DIR)/selftest
	mkdir -p $(DECAP_DIR)/selftest
	if $(DECAP_MEASURE) --cells sg13g2_decap_8 sg13g2_fill_2 --output $(DECAP_DIR)/selftest \
	    > $(DECAP_DIR)/selftest/run.log 2>&1; then \
	    echo "the decap measurement accepted sg13g2_fill_2"; exit 1; fi
	grep -q '^FAIL decap capacitance: sg13g2_fill_2 at slow_1p2: capacitance 0 fF at 1 MHz is not above' $(DECAP_DIR)/selftest/run.log
	test -s $(DECAP_DIR)/selftest/spice/slow_1p2.ac
	test ! -e $(DECAP_DIR)/selftest/decap_cap.json
	echo "decap capacitance self-test: sg13g2_fill_2 fails on zero capacitance"
