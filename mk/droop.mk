# DECOUPLING AND EDGE DROOP
# The decoupling of each final layout by rail and region, and the droop that
# a clock edge draws on each level's rail at both grades, against the same
# level before decoupling when a BEFORE set is given. The layouts and
# sign-off runs are read where they lie and never rebuilt here.
POWER_DIR ?= $(BUILD)/power
DECAP_CAP ?= $(POWER_DIR)/decap_cap.json
DECAP_BANK_DEF ?= $(BANK_FINAL).def
DECAP_TOP_DEF ?= $(PRODUCT_TOP_FINAL).def
DROOP_BANK_RUNS ?= $(SIGNOFF_RUNS)/l2t_bank $(SIGNOFF_RUNS)/l2t_bank_133
DROOP_TOP_RUNS ?= $(SIGNOFF_RUNS)/l2t_top_eco $(SIGNOFF_RUNS)/l2t_top_133
BEFORE_BANK_DEF ?=
BEFORE_TOP_DEF ?=
BEFORE_BANK_RUNS ?=
BEFORE_TOP_RUNS ?=
DROOP_BANK_LEF ?= $(BANK_VIEWS)/l2t_bank.lef
# The Liberty that sign-off's power reads, for the pin capacitance
DROOP_LIBS ?= $(PLATFORM)/lib/sg13g2_stdcell_typ_1p20V_25C.lib $(KIT)/sg13g2_sram/lib/$(SRAM)_typ_1p20V_25C.lib
DROOP_CORNER ?= slow_1p08

DECAP_REPORT = $(PYTHON) scripts/decap_report.py
DECAP_BANK_ARGS = --level bank --lef $(CELL_LEFS) --supply VDD --rail VDD_TAG
DECAP_TOP_ARGS = --level top --lef $(CELL_LEFS) $(DROOP_BANK_LEF) --supply VDD --rail VDD
EDGE_DROOP = $(PYTHON) scripts/edge_droop.py --tech-lef $(TECH_LEF) --liberty $(DROOP_LIBS) --corner $(DROOP_CORNER)

.PHONY: decap-report edge-droop decap-report-selftest edge-droop-selftest
decap-report:
	mkdir -p $(POWER_DIR)
	$(DECAP_REPORT) $(DECAP_BANK_ARGS) --def $(DECAP_BANK_DEF) --cap $(DECAP_CAP) --out $(POWER_DIR)/decap_bank.txt
	$(DECAP_REPORT) $(DECAP_TOP_ARGS) --def $(DECAP_TOP_DEF) --cap $(DECAP_CAP) --out $(POWER_DIR)/decap_top.txt
	$(if $(BEFORE_BANK_DEF),$(DECAP_REPORT) $(DECAP_BANK_ARGS) --def $(BEFORE_BANK_DEF) --expect-none \
	    --out $(POWER_DIR)/decap_bank_before.txt)
	$(if $(BEFORE_TOP_DEF),$(DECAP_REPORT) $(DECAP_TOP_ARGS) --def $(BEFORE_TOP_DEF) --expect-none \
	    --out $(POWER_DIR)/decap_top_before.txt)

# The bank's charge spreads through the top's VDD_TAG straps over it as well
# as its own grid. The top's grid is the same before and after decap cells.
DROOP_OVER ?= $(DECAP_TOP_DEF) u_bank0 VDD_TAG

edge-droop:
	mkdir -p $(POWER_DIR)
	$(EDGE_DROOP) --level bank --lef $(CELL_LEFS) --supply VDD --rail VDD_TAG --cap $(DECAP_CAP) --over $(DROOP_OVER) \
	    $(if $(BEFORE_BANK_DEF),--layout before $(BEFORE_BANK_DEF) $(BEFORE_BANK_RUNS)) \
	    --layout after $(DECAP_BANK_DEF) $(DROOP_BANK_RUNS) --out $(POWER_DIR)/edge_droop_bank.txt
	$(EDGE_DROOP) --level top --lef $(CELL_LEFS) $(DROOP_BANK_LEF) --supply VDD --rail VDD --cap $(DECAP_CAP) \
	    $(if $(BEFORE_TOP_DEF),--layout before $(BEFORE_TOP_DEF) $(BEFORE_TOP_RUNS)) \
	    --layout after $(DECAP_TOP_DEF) $(DROOP_TOP_RUNS) --out $(POWER_DIR)/edge_droop_top.txt

# The bad inputs are cut from the bank's final DEF: its decap cells made
# plain fill, the file cut in the middle of its cells, and the bank's supply
# without the connection of its cells' power pins.
DECAP_SELFTEST_DIR := $(POWER_DIR)/decap_selftest

decap-report-selftest:
	rm -rf $(DECAP_SELFTEST_DIR)
	mkdir -p $(DECAP_SELFTEST_DIR)
	$(DECAP_REPORT) $(DECAP_BANK_ARGS) --def $(DECAP_BANK_DEF) --cap $(DECAP_CAP) > $(DECAP_SELFTEST_DIR)/good.log
	sed -E 's/ sg13g2_decap_[0-9]+ / sg13g2_fill_1 /' $(DECAP_BANK_DEF) > $(DECAP_SELFTEST_DIR)/no_decap.def
	if $(DECAP_REPORT) $(DECAP_BANK_ARGS) --def $(DECAP_SELFTEST_DIR)/no_decap.def --cap $(DECAP_CAP) \
	    > $(DECAP_SELFTEST_DIR)/no_decap.log; then echo "decap_report passed a layout without decap cells"; exit 1; fi
	grep '^FAIL .*holds no decap cell' $(DECAP_SELFTEST_DIR)/no_decap.log
	head -c $$(( $$(wc -c < $(DECAP_BANK_DEF)) / 2 )) $(DECAP_BANK_DEF) > $(DECAP_SELFTEST_DIR)/cut.def
	if $(DECAP_REPORT) $(DECAP_BANK_ARGS) --def $(DECAP_SELFTEST_DIR)/cut.def --cap $(DECAP_CAP) \
	    > $(DECAP_SELFTEST_DIR)/cut.log; then echo "decap_report passed a cut DEF"; exit 1; fi
	grep '^FAIL .*the file is cut' $(DECAP_SELFTEST_DIR)/cut.log
	sed -E '/^SPECIALNETS/,/^END SPECIALNETS/s/\( \* VDD \) //' $(DECAP_BANK_DEF) > $(DECAP_SELFTEST_DIR)/no_supply.def
	if $(DECAP_REPORT) $(DECAP_BANK_ARGS) --def $(DECAP_SELFTEST_DIR)/no_supply.def --cap $(DECAP_CAP) \
	    > $(DECAP_SELFTEST_DIR)/no_supply.log; then echo "decap_report passed decap cells off the supply"; exit 1; fi
	grep '^FAIL .*decap cells are not on VDD' $(DECAP_SELFTEST_DIR)/no_supply.log
	echo "decap_report self-test: the layout passes, the three bad inputs fail"

# A sign-off run without its power table must fail the estimate.
DROOP_SELFTEST_DIR := $(POWER_DIR)/droop_selftest

edge-droop-selftest:
	rm -rf $(DROOP_SELFTEST_DIR)
	mkdir -p $(DROOP_SELFTEST_DIR)/run/power
	cp $(firstword $(DROOP_BANK_RUNS))/report.json $(DROOP_SELFTEST_DIR)/run/
	if $(EDGE_DROOP) --level bank --lef $(CELL_LEFS) --supply VDD --rail VDD_TAG --cap $(DECAP_CAP) \
	    --layout after $(DECAP_BANK_DEF) $(DROOP_SELFTEST_DIR)/run > $(DROOP_SELFTEST_DIR)/no_power.log; then \
	    echo "edge_droop passed a run without its power table"; exit 1; fi
	grep '^FAIL .*instances.tsv: missing' $(DROOP_SELFTEST_DIR)/no_power.log
	echo "edge_droop self-test: a run without its power table fails"
