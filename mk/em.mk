# ELECTROMIGRATION
# Sign-off writes the current of every supply segment and via but does not
# judge it. The check holds each one, with its width or cut count from the
# final layout, to the kit's DC current densities derated to a 125 C
# junction, and the clock nets and the planned reset and loss-flag lines to
# the same figures with their charging current. It reads the 133 MHz runs,
# whose currents are the larger, at 1.25 times the peak workload's power, as
# the IR drop target does. The inputs are read where they are, so run the
# sign-offs first.
EM_DIR ?= $(BUILD)/em
EM_BANK_RUN ?= $(SIGNOFF_RUNS)/l2t_bank_133
EM_TOP_RUN ?= $(SIGNOFF_RUNS)/l2t_top_133
EM_TOP_CONFIG ?= signoff/l2t_top_133.toml
EM_BANK_DEF ?= $(BANK_FINAL).def
EM_TOP_DEF ?= $(PRODUCT_TOP_FINAL).def
EM_BANK_ABSTRACT ?= $(BANK_VIEWS)/l2t_bank.lef
EM_BANK_LIB ?= $(BANK_VIEWS)/l2t_bank_slow.lib
EM_CORNER ?= slow_1p08V_125C
EM_SCALE := 1.25
EM_PERIOD := 7.5
EM_VOLTAGE := 1.2

EM_CHECK = $(PYTHON) scripts/check_em.py --tech-lef $(TECH_LEF) --scale $(EM_SCALE) --period $(EM_PERIOD) \
           --voltage $(EM_VOLTAGE) --corner $(EM_CORNER)
EM_BANK = $(EM_CHECK) --level l2t_bank --nets VDD VSS --groups clock reset --lef $(CELL_LEFS) --liberty $(SLOW_LIBS)
EM_TOP = $(EM_CHECK) --level l2t_top --nets VDD VDD_TAG VSS --groups clock reset loss --config $(EM_TOP_CONFIG) \
         --lef $(CELL_LEFS) $(EM_BANK_ABSTRACT) --liberty $(SLOW_LIBS) $(EM_BANK_LIB)

.PHONY: em-check em-check-selftest
em-check:
	mkdir -p $(EM_DIR)
	rm -f $(EM_DIR)/l2t_bank.rpt $(EM_DIR)/l2t_top.rpt $(EM_DIR)/em.rpt
	status=0; \
	$(EM_BANK) --def $(EM_BANK_DEF) --run $(EM_BANK_RUN) --report $(EM_DIR)/l2t_bank.rpt > /dev/null || status=1; \
	$(EM_TOP) --def $(EM_TOP_DEF) --run $(EM_TOP_RUN) --report $(EM_DIR)/l2t_top.rpt > /dev/null || status=1; \
	cat $(EM_DIR)/l2t_bank.rpt $(EM_DIR)/l2t_top.rpt > $(EM_DIR)/em.rpt; \
	grep '^FAIL' $(EM_DIR)/em.rpt || true; \
	grep -E '^(PASS|FAIL) l2t_[a-z]+ electromigration:' $(EM_DIR)/em.rpt; \
	exit $$status

# SELF-TEST
# The bad inputs are written from the bank's good ones: a Metal5 strap of VDD
# narrowed until the strongest current on it is twice its limit, the
# strongest Via1 current of VDD raised to twice the limit of the largest via
# of the layout, a Metal1 segment moved off the grid into the die's corner,
# the VSS current file left out, and the capacitance of the clock root set to
# 5 pF. Each case's run folder links the good run's files but the one that
# it replaces. The narrowed strap no longer holds the solver's nodes beside
# its centre line, and the narrowed DEF is not the one that the run read, so
# that case also fails on geometry and on the layout. Without its current
# file, VSS also leaves the ground's total current short of the run's power.
EM_SELFTEST := $(EM_DIR)/selftest
EM_CASE = $(PYTHON) scripts/make_em_case.py
EM_SELFTEST_CLOCK := clknet_0_clk
EM_CASE_RUNS := raised moved missing charged

em-check-selftest:
	rm -rf $(EM_SELFTEST)
	mkdir -p $(EM_SELFTEST)
	$(EM_BANK) --def $(EM_BANK_DEF) --run $(EM_BANK_RUN) > $(EM_SELFTEST)/good.rpt
	grep -q '^PASS l2t_bank electromigration: 0 of ' $(EM_SELFTEST)/good.rpt
	for case in $(EM_CASE_RUNS); do \
	    mkdir -p $(EM_SELFTEST)/$$case/ir $(EM_SELFTEST)/$$case/parasitics; \
	    ln -s $(abspath $(EM_BANK_RUN))/report.json $(EM_SELFTEST)/$$case/; \
	    ln -s $(abspath $(EM_BANK_RUN))/ir/VDD.current.csv $(abspath $(EM_BANK_RUN))/ir/VSS.current.csv $(EM_SELFTEST)/$$case/ir/; \
	    ln -s $(abspath $(EM_BANK_RUN))/parasitics/$(EM_CORNER).spef $(EM_SELFTEST)/$$case/parasitics/; \
	done
	rm $(EM_SELFTEST)/raised/ir/VDD.current.csv $(EM_SELFTEST)/moved/ir/VDD.current.csv \
	    $(EM_SELFTEST)/missing/ir/VSS.current.csv $(EM_SELFTEST)/charged/parasitics/$(EM_CORNER).spef
	$(EM_CASE) narrow --def $(EM_BANK_DEF) --currents $(EM_BANK_RUN)/ir/VDD.current.csv --net VDD --layer Metal5 \
	    --tech-lef $(TECH_LEF) --scale $(EM_SCALE) --output $(EM_SELFTEST)/narrowed.def | tee $(EM_SELFTEST)/cases.log
	$(EM_CASE) raise --def $(EM_BANK_DEF) --currents $(EM_BANK_RUN)/ir/VDD.current.csv --layers Metal1 Metal2 \
	    --tech-lef $(TECH_LEF) --scale $(EM_SCALE) --output $(EM_SELFTEST)/raised/ir/VDD.current.csv | tee -a $(EM_SELFTEST)/cases.log
	$(EM_CASE) move --currents $(EM_BANK_RUN)/ir/VDD.current.csv --layer Metal1 --to 0.1000 0.1000 0.2000 0.1000 \
	    --output $(EM_SELFTEST)/moved/ir/VDD.current.csv | tee -a $(EM_SELFTEST)/cases.log
	$(EM_CASE) charge --spef $(EM_BANK_RUN)/parasitics/$(EM_CORNER).spef --net $(EM_SELFTEST_CLOCK) --capacitance 5 \
	    --output $(EM_SELFTEST)/charged/parasitics/$(EM_CORNER).spef | tee -a $(EM_SELFTEST)/cases.log
	test "$$(diff $(EM_BANK_DEF) $(EM_SELFTEST)/narrowed.def | grep -c '^>')" = 1
	test "$$(diff $(EM_BANK_RUN)/ir/VDD.current.csv $(EM_SELFTEST)/raised/ir/VDD.current.csv | grep -c '^>')" = 1
	test "$$(diff $(EM_BANK_RUN)/ir/VDD.current.csv $(EM_SELFTEST)/moved/ir/VDD.current.csv | grep -c '^>')" = 1
	test "$$(diff $(EM_BANK_RUN)/parasitics/$(EM_CORNER).spef $(EM_SELFTEST)/charged/parasitics/$(EM_CORNER).spef | grep -c '^>')" = 1
	if $(EM_BANK) --def $(EM_SELFTEST)/narrowed.def --run $(EM_BANK_RUN) > $(EM_SELFTEST)/narrowed.rpt; then \
	    echo "the electromigration check passed a narrowed strap"; exit 1; fi
	grep '^FAIL l2t_bank VDD Metal5 wires: worst .* ratio [1-9]' $(EM_SELFTEST)/narrowed.rpt
	grep -q '^FAIL l2t_bank VDD geometry: ' $(EM_SELFTEST)/narrowed.rpt
	grep -q '^FAIL l2t_bank layout: ' $(EM_SELFTEST)/narrowed.rpt
	test "$$(grep -c '^FAIL' $(EM_SELFTEST)/narrowed.rpt)" = 4
	for case in $(EM_CASE_RUNS); do \
	    if $(EM_BANK) --def $(EM_BANK_DEF) --run $(EM_SELFTEST)/$$case > $(EM_SELFTEST)/$$case.rpt; then \
	        echo "the electromigration check passed the $$case case"; exit 1; fi; \
	done
	grep '^FAIL l2t_bank VDD Via1 vias: worst .* ratio [1-9]' $(EM_SELFTEST)/raised.rpt
	test "$$(grep -c '^FAIL' $(EM_SELFTEST)/raised.rpt)" = 2
	grep '^FAIL l2t_bank VDD geometry: 1 of [0-9]* segments .* first line 2 Metal1 (0.1000, 0.1000)-(0.2000, 0.1000)$$' \
	    $(EM_SELFTEST)/moved.rpt
	test "$$(grep -c '^FAIL' $(EM_SELFTEST)/moved.rpt)" = 2
	grep '^FAIL l2t_bank VSS: missing current file ' $(EM_SELFTEST)/missing.rpt
	grep -q '^FAIL l2t_bank supply total ground: no net fed with 0 mA' $(EM_SELFTEST)/missing.rpt
	test "$$(grep -c '^FAIL' $(EM_SELFTEST)/missing.rpt)" = 3
	grep '^FAIL l2t_bank clock net $(EM_SELFTEST_CLOCK): .* ratio [1-9]' $(EM_SELFTEST)/charged.rpt
	grep -q '^FAIL l2t_bank clock nets: ' $(EM_SELFTEST)/charged.rpt
	test "$$(grep -c '^FAIL' $(EM_SELFTEST)/charged.rpt)" = 3
	$(MAKE) --no-print-directory em-check-selftest-top
	echo "electromigration self-test: the good bank passes; a narrowed strap, a raised via current, a segment off the grid," \
	    "a missing current file and a raised clock load fail; the top fails a raised tap feed and a raised loss-line load"

# The top's cases are written from its good inputs: the strongest TopVia2
# current of VDD_TAG raised to twice the via's limit, which also raises the
# tap beside it and the rail's total, and the first loss-flag set line's
# capacitance set to 5 pF.
EM_TOP_SELFTEST := $(EM_SELFTEST)/top
EM_TOP_CASE_RUNS := tap loss

.PHONY: em-check-selftest-top
em-check-selftest-top:
	rm -rf $(EM_TOP_SELFTEST)
	for case in $(EM_TOP_CASE_RUNS); do \
	    mkdir -p $(EM_TOP_SELFTEST)/$$case/ir $(EM_TOP_SELFTEST)/$$case/parasitics; \
	    ln -s $(abspath $(EM_TOP_RUN))/report.json $(EM_TOP_SELFTEST)/$$case/; \
	    for net in VDD VDD_TAG VSS; do ln -s $(abspath $(EM_TOP_RUN))/ir/$$net.current.csv $(EM_TOP_SELFTEST)/$$case/ir/; done; \
	    ln -s $(abspath $(EM_TOP_RUN))/parasitics/$(EM_CORNER).spef $(EM_TOP_SELFTEST)/$$case/parasitics/; \
	done
	rm $(EM_TOP_SELFTEST)/tap/ir/VDD_TAG.current.csv $(EM_TOP_SELFTEST)/loss/parasitics/$(EM_CORNER).spef
	$(EM_CASE) raise --def $(EM_TOP_DEF) --currents $(EM_TOP_RUN)/ir/VDD_TAG.current.csv --layers TopMetal1 TopMetal2 \
	    --tech-lef $(TECH_LEF) --scale $(EM_SCALE) --output $(EM_TOP_SELFTEST)/tap/ir/VDD_TAG.current.csv | tee $(EM_TOP_SELFTEST)/cases.log
	net=$$(grep -o -m1 'loss_set_line_1_net_[0-9]*' $(EM_TOP_DEF)); test -n "$$net"; \
	$(EM_CASE) charge --spef $(EM_TOP_RUN)/parasitics/$(EM_CORNER).spef --net $$net --capacitance 5 \
	    --output $(EM_TOP_SELFTEST)/loss/parasitics/$(EM_CORNER).spef | tee -a $(EM_TOP_SELFTEST)/cases.log
	for case in $(EM_TOP_CASE_RUNS); do \
	    if $(EM_TOP) --def $(EM_TOP_DEF) --run $(EM_TOP_SELFTEST)/$$case > $(EM_TOP_SELFTEST)/$$case.rpt; then \
	        echo "the electromigration check passed the top's $$case case"; exit 1; fi; \
	done
	grep '^FAIL l2t_top VDD_TAG TopVia2 vias: worst .* ratio [1-9]' $(EM_TOP_SELFTEST)/tap.rpt
	grep '^FAIL l2t_top VDD_TAG tap (.* ratio [1-9]' $(EM_TOP_SELFTEST)/tap.rpt
	grep -q '^FAIL l2t_top supply total power: ' $(EM_TOP_SELFTEST)/tap.rpt
	test "$$(grep -c '^FAIL' $(EM_TOP_SELFTEST)/tap.rpt)" = 4
	grep '^FAIL l2t_top loss net loss_set_line_1_net_[0-9]*: .* ratio [1-9]' $(EM_TOP_SELFTEST)/loss.rpt
	grep -q '^FAIL l2t_top loss nets: ' $(EM_TOP_SELFTEST)/loss.rpt
	test "$$(grep -c '^FAIL' $(EM_TOP_SELFTEST)/loss.rpt)" = 3
