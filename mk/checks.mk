# FLAT TIMING
# The top and the four banks are linked as one netlist, in one session a mode
# and corner. Each level's parasitics are sign-off's own extraction of its
# final layout, with the corner's capacitance scale and the technology's via
# resistance, read under each bank's instance. The top is the one that is
# handed off, the ECO's. The inputs are read where they are and never rebuilt
# here, so run the sign-offs first.
FLAT_DIR ?= $(BUILD)/flat_timing
FLAT_MODES := func func_iso scan_shift
FLAT_CORNERS := slow fast
FLAT_TOP_NETLIST ?= $(PRODUCT_TOP_FINAL).v
FLAT_BANK_NETLIST ?= $(BANK_FINAL).v
FLAT_TOP_PARASITICS ?= $(PRODUCT_TOP_SIGNOFF_DIR)/parasitics
FLAT_BANK_PARASITICS ?= $(BANK_SIGNOFF_DIR)/parasitics
FLAT_SPEF_slow := slow_1p08V_125C.spef
FLAT_SPEF_fast := fast_1p32V_m40C.spef
FLAT_SDC_PREFIX ?= constraints/l2t_top
FLAT_ENV = FLAT_LEFS="$(CELL_LEFS)" FLAT_TOP_NETLIST=$(FLAT_TOP_NETLIST) FLAT_BANK_NETLIST=$(FLAT_BANK_NETLIST)

# A report passes with the parasitics of every loaded driver, setup and hold
# paths under their headings, no violated path, and a summary line whose
# worst slacks are read as numbers, found and not negative. The named paths
# have a heading of their own, and pass when every one that the session
# counts has a figure or is untimed in its mode.
FLAT_CHECK = $(PYTHON) scripts/check_flat_report.py

.PHONY: flat-timing
flat-timing:
	mkdir -p $(FLAT_DIR)/logs
	rm -f $(FLAT_DIR)/*.rpt $(FLAT_DIR)/summary.txt
	for mode in $(FLAT_MODES); do \
	    for corner in $(FLAT_CORNERS); do \
	        libraries=$$(if [ $$corner = slow ]; then echo "$(SLOW_LIBS)"; else echo "$(FAST_LIBS)"; fi); \
	        spef=$$(if [ $$corner = slow ]; then echo $(FLAT_SPEF_slow); else echo $(FLAT_SPEF_fast); fi); \
	        $(FLAT_ENV) FLAT_MODE=$$mode FLAT_CORNER=$$corner FLAT_LIBS="$$libraries" \
	        FLAT_TOP_SPEF=$(FLAT_TOP_PARASITICS)/$$spef FLAT_BANK_SPEF=$(FLAT_BANK_PARASITICS)/$$spef \
	        FLAT_SDC=$(FLAT_SDC_PREFIX).$$mode.sdc FLAT_OUTPUT=$(FLAT_DIR)/$${mode}_$$corner.rpt \
	        $(call LAYOUT_STAGE,scripts/flat_timing.tcl,$(FLAT_DIR)/logs/$${mode}_$$corner.log) > /dev/null \
	            || echo "FAIL $(FLAT_DIR)/$${mode}_$$corner.rpt: the session failed, see $(FLAT_DIR)/logs/$${mode}_$$corner.log" >> $(FLAT_DIR)/summary.txt; \
	    done; \
	done
	for mode in $(FLAT_MODES); do \
	    for corner in $(FLAT_CORNERS); do \
	        if [ -f $(FLAT_DIR)/$${mode}_$$corner.rpt ]; then $(FLAT_CHECK) $(FLAT_DIR)/$${mode}_$$corner.rpt >> $(FLAT_DIR)/summary.txt || true; \
	        else echo "FAIL $(FLAT_DIR)/$${mode}_$$corner.rpt: missing" >> $(FLAT_DIR)/summary.txt; fi; \
	    done; \
	done
	cat $(FLAT_DIR)/summary.txt
	test "$$(grep -c '^PASS ' $(FLAT_DIR)/summary.txt)" = $(words $(foreach mode,$(FLAT_MODES),$(FLAT_CORNERS))) || exit 1
	! grep -q '^FAIL ' $(FLAT_DIR)/summary.txt

# The bad input raises the setup uncertainty past the worst path's slack, and
# the cut report has no hold section and no summary line. The renamed input
# gives bank 2's loss-flag copy another name in the top's netlist and
# parasitics, so that one named path matches nothing. The held input times
# the functional mode with the isolated mode's clamp enables, so that the loss
# flag's paths and the clamped walk_ready have no path where func times them.
FLAT_SELFTEST_DIR := $(BUILD)/flat_timing_selftest
FLAT_RENAME = sed -E 's/(g_south\\?\[2\\?\]\\?\.u_guard\\?\.loss)_flag/\1_copy/'

.PHONY: flat-timing-selftest
flat-timing-selftest:
	rm -rf $(FLAT_SELFTEST_DIR)
	mkdir -p $(FLAT_SELFTEST_DIR)
	if $(MAKE) --no-print-directory flat-timing FLAT_DIR=$(FLAT_SELFTEST_DIR)/late FLAT_MODES=func FLAT_CORNERS=slow \
	    FLAT_SDC_PREFIX=tests/cases/flat_timing_late > $(FLAT_SELFTEST_DIR)/late.log 2>&1; then \
	    echo "flat-timing passed a negative setup slack"; exit 1; fi
	grep '^FAIL .*func_slow.rpt: setup WNS -' $(FLAT_SELFTEST_DIR)/late/summary.txt
	test -f $(FLAT_DIR)/func_slow.rpt
	sed '/^HOLD PATHS$$/,$$d' $(FLAT_DIR)/func_slow.rpt > $(FLAT_SELFTEST_DIR)/cut.rpt
	if $(FLAT_CHECK) $(FLAT_SELFTEST_DIR)/cut.rpt > $(FLAT_SELFTEST_DIR)/cut.log; then \
	    echo "the report check passed a report with no hold section"; exit 1; fi
	cat $(FLAT_SELFTEST_DIR)/cut.log
	grep -q '0 hold paths.*no summary line' $(FLAT_SELFTEST_DIR)/cut.log
	mkdir -p $(FLAT_SELFTEST_DIR)/inputs/parasitics
	$(FLAT_RENAME) $(FLAT_TOP_NETLIST) > $(FLAT_SELFTEST_DIR)/inputs/l2t_top.v
	$(FLAT_RENAME) $(FLAT_TOP_PARASITICS)/$(FLAT_SPEF_slow) > $(FLAT_SELFTEST_DIR)/inputs/parasitics/$(FLAT_SPEF_slow)
	test "$$(diff $(FLAT_TOP_NETLIST) $(FLAT_SELFTEST_DIR)/inputs/l2t_top.v | grep -c '^>')" = 1
	test "$$(diff $(FLAT_TOP_PARASITICS)/$(FLAT_SPEF_slow) $(FLAT_SELFTEST_DIR)/inputs/parasitics/$(FLAT_SPEF_slow) | grep -c '^>')" = 1
	if $(MAKE) --no-print-directory flat-timing FLAT_DIR=$(FLAT_SELFTEST_DIR)/renamed FLAT_MODES=func FLAT_CORNERS=slow \
	    FLAT_TOP_NETLIST=$(FLAT_SELFTEST_DIR)/inputs/l2t_top.v FLAT_TOP_PARASITICS=$(FLAT_SELFTEST_DIR)/inputs/parasitics \
	    > $(FLAT_SELFTEST_DIR)/renamed.log 2>&1; then \
	    echo "flat-timing passed a named path that matches nothing"; exit 1; fi
	grep '^NAMED loss_to_blanking bank 2 setup FAIL nothing matches' $(FLAT_SELFTEST_DIR)/renamed/func_slow.rpt
	grep -E '^FAIL .*func_slow.rpt: setup WNS [0-9.]+, hold WNS [0-9.]+, .*, 0 violated, .*, 2 named paths failed$$' $(FLAT_SELFTEST_DIR)/renamed/summary.txt
	echo "source constraints/l2t_top.func_iso.sdc" > $(FLAT_SELFTEST_DIR)/held.func.sdc
	if $(MAKE) --no-print-directory flat-timing FLAT_DIR=$(FLAT_SELFTEST_DIR)/held FLAT_MODES=func FLAT_CORNERS=slow \
	    FLAT_SDC_PREFIX=$(FLAT_SELFTEST_DIR)/held > $(FLAT_SELFTEST_DIR)/held.log 2>&1; then \
	    echo "flat-timing passed a named path with no path"; exit 1; fi
	grep '^NAMED loss_to_blanking bank 3 setup FAIL no path$$' $(FLAT_SELFTEST_DIR)/held/func_slow.rpt
	grep -E '^FAIL .*func_slow.rpt: setup WNS [0-9.]+, hold WNS [0-9.]+, .*, 0 violated, 16 named figures, 0 untimed, 16 named paths failed$$' \
	    $(FLAT_SELFTEST_DIR)/held/summary.txt
	echo "flat-timing self-test: a negative setup slack, a cut report, a named path that matches nothing and one with no path all fail"

# FIGURES
# Targets that sign-off does not measure, from the final layouts and the
# sign-off reports, the top's from the top that is handed off. Both sign-off
# runs are read as they are, at the workload's power, and a report of another
# layout than the present one counts as missing.
FIGURES_DIR ?= $(BUILD)/figures
FIGURES_BANK_DEF ?= $(BANK_FINAL).def
FIGURES_TOP_DEF ?= $(PRODUCT_TOP_FINAL).def
FIGURES_BANK_LEF ?= $(BANK_VIEWS)/l2t_bank.lef
FIGURES_BANK_REPORT ?= $(BANK_SIGNOFF_DIR)/report.json
FIGURES_TOP_REPORT ?= $(PRODUCT_TOP_SIGNOFF_DIR)/report.json
# The specification's targets: channels, outline, IR drop on each rail at
# 1.25 times the peak workload's power, and the 0.6 ns of lane skew in the
# bank's S2 loop budget
FIGURES_LIMITS = --channel-limit 25 --aspect 5 --ir-limit 2 --power-scale 1.25 --bank-skew-limit 0.6 \
                 --bank-utilization $(BANK_UTILIZATION_TARGET) --bank-utilization-tolerance $(BANK_UTILIZATION_TOLERANCE) \
                 --region-density $(TOP_PLACE_DENSITY) \
                 --core-margin $(TOP_CORE_MARGIN) --bank-channel $(TOP_BANK_CHANNEL)
FIGURES = $(PYTHON) scripts/figures.py --lef $(CELL_LEFS) $(FIGURES_BANK_LEF) $(FIGURES_LIMITS) \
          --bank-report $(FIGURES_BANK_REPORT) --top-report $(FIGURES_TOP_REPORT) --bank-def $(FIGURES_BANK_DEF)

.PHONY: figures
figures:
	mkdir -p $(FIGURES_DIR)
	$(FIGURES) --top-def $(FIGURES_TOP_DEF) --output $(FIGURES_DIR)/figures.txt

# The bad input moves bank 1 east by 10 um, which widens the channel west of
# it past the limit.
FIGURES_SELFTEST_DIR := $(BUILD)/figures_selftest

.PHONY: figures-selftest
figures-selftest:
	rm -rf $(FIGURES_SELFTEST_DIR)
	mkdir -p $(FIGURES_SELFTEST_DIR)
	sed -E 's/^(    - u_bank1 l2t_bank \+ FIXED \( )([0-9]+)( [0-9]+ \) N ;)$$/echo "\1$$((\2 + 10000))\3"/e' \
	    $(FIGURES_TOP_DEF) > $(FIGURES_SELFTEST_DIR)/moved_bank.def
	test "$$(diff $(FIGURES_TOP_DEF) $(FIGURES_SELFTEST_DIR)/moved_bank.def | grep -c '^>')" = 1
	$(FIGURES) --top-def $(FIGURES_TOP_DEF) --output $(FIGURES_SELFTEST_DIR)/good.txt > /dev/null || true
	$(FIGURES) --top-def $(FIGURES_SELFTEST_DIR)/moved_bank.def --output $(FIGURES_SELFTEST_DIR)/moved_bank.txt > /dev/null || true
	grep -E '^channel u_bank0-u_bank1 +\| 20\.16 um .*\| PASS \|' $(FIGURES_SELFTEST_DIR)/good.txt
	grep -E '^channel u_bank0-u_bank1 +\| 30\.16 um .*\| FAIL \|' $(FIGURES_SELFTEST_DIR)/moved_bank.txt
	echo "figures self-test: a 30 um channel fails where the layout's 20 um one passes"

# ANTENNAS ACROSS THE BANK EDGE
# Sign-off reads the bank through its abstract, which has no antenna values,
# and the kit's deck passes a gate whose net reaches a diode only through a
# higher metal. A stricter copy of the kit's deck, made here at run time,
# counts every metal of such a net without the diode and is run on the final
# GDS of the top that is handed off. It takes 11 to 13 minutes, so make
# signoff runs it beside the tops' sign-off runs.
ANTENNA_DIR ?= $(BUILD)/antenna_strict
ANTENNA_DECKS := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks
ANTENNA_THREADS ?= $(THREADS)
KLAYOUT ?= klayout
ANTENNA_GDS ?= $(PRODUCT_TOP_FINAL).gds

$(ANTENNA_DIR)/strict.drc: $(ANTENNA_DECKS)/antenna.drc
	mkdir -p $(@D)
	sed -e 's/area(d) > 0.16 ? 1 : 0/0/; s/{ var =>/{ "d" => diode, var =>/; s/area(#{var})/area(d) > 0.16 ? 0 : &/' \
	    -e "s|^ *script_dir = .*|script_dir = '$(ANTENNA_DECKS)'|" $< > $@.new
	test "$$(diff $< $@.new | grep -c '^>')" = 4
	mv $@.new $@

.PHONY: antenna-strict antenna-strict-selftest
antenna-strict: $(ANTENNA_DIR)/strict.drc $(ANTENNA_GDS)
	rm -f $(ANTENNA_DIR)/antenna.lyrdb
	$(KLAYOUT) -b -r $(ANTENNA_DIR)/strict.drc -rd input=$(abspath $(ANTENNA_GDS)) -rd topcell=l2t_top \
	    -rd report=$(abspath $(ANTENNA_DIR))/antenna.lyrdb -rd threads=$(ANTENNA_THREADS) > $(ANTENNA_DIR)/antenna.log 2>&1
	$(PYTHON) scripts/antenna_report.py $(ANTENNA_DIR)/antenna.lyrdb | tee $(ANTENNA_DIR)/summary.txt

# The bad case is one inverter whose input carries 400 um of Metal2, a ratio
# of about 830, which the strict deck must mark from Metal2 upwards.
antenna-strict-selftest: $(ANTENNA_DIR)/strict.drc
	mkdir -p $(ANTENNA_DIR)/selftest
	$(PYTHON) scripts/make_antenna_case.py --cells $(KIT)/sg13g2_stdcell/gds/sg13g2_stdcell.gds \
	    --gds $(ANTENNA_DIR)/selftest/antenna_case.gds
	rm -f $(ANTENNA_DIR)/selftest/antenna.lyrdb
	$(KLAYOUT) -b -r $(ANTENNA_DIR)/strict.drc -rd input=$(abspath $(ANTENNA_DIR))/selftest/antenna_case.gds \
	    -rd topcell=antenna_case -rd report=$(abspath $(ANTENNA_DIR))/selftest/antenna.lyrdb \
	    > $(ANTENNA_DIR)/selftest/antenna.log 2>&1
	if $(PYTHON) scripts/antenna_report.py $(ANTENNA_DIR)/selftest/antenna.lyrdb > $(ANTENNA_DIR)/selftest/summary.txt; then \
	    echo "the strict antenna deck passed a ratio of 830"; exit 1; fi
	grep -q '^Ant.b_Metal2 *2$$' $(ANTENNA_DIR)/selftest/summary.txt
	echo "antenna self-test: the strict deck marks the 400 um wire"

# SPARE CELLS
# The spare cells of the bank's final layout and that of the top that is
# handed off, counted apart from the function's cells. A layout with none of
# either fails.
.PHONY: spare-report
spare-report:
	mkdir -p $(FIGURES_DIR)
	$(PYTHON) scripts/spare_cells.py --def $(BANK_FINAL).def $(PRODUCT_TOP_FINAL).def --lef $(CELL_LEFS) | tee $(FIGURES_DIR)/spare_cells.txt

# COPY SPACING
# The three copies of each voted register of the top that is handed off keep
# the least spacing of the lanes' copies. The self-test names, as bank 0's
# third copy of iso_q, the cell of its type placed nearest to the second (the
# other flop of the second's spare cluster), which the check must fail.
COPY_SPACING = $(PYTHON) scripts/check_copy_spacing.py --lef $(CELL_LEFS) --min-spacing $(BANK_LANE_MIN_SPACING)
COPY_SPACING_SELFTEST := $(BUILD)/eco_copy_spacing_selftest

.PHONY: check-copy-spacing check-copy-spacing-selftest eco-check-copy-spacing eco-check-copy-spacing-selftest
check-copy-spacing: $(PRODUCT_TOP_FINAL).def
	test -f $(PRODUCT_COPIES) || { echo "missing copy list $(PRODUCT_COPIES)"; exit 1; }
	$(COPY_SPACING) --def $(PRODUCT_TOP_FINAL).def --copies $(PRODUCT_COPIES) | tee $(PRODUCT_TOP_DIR)/reports/copy_spacing.rpt

check-copy-spacing-selftest: $(PRODUCT_TOP_FINAL).def
	mkdir -p $(COPY_SPACING_SELFTEST)
	$(PYTHON) scripts/make_copy_spacing_case.py --def $(PRODUCT_TOP_FINAL).def --copies $(PRODUCT_COPIES) \
	    --output $(COPY_SPACING_SELFTEST)/copies.txt
	test "$$(diff $(PRODUCT_COPIES) $(COPY_SPACING_SELFTEST)/copies.txt | grep -c '^>')" = 1
	if $(COPY_SPACING) --def $(PRODUCT_TOP_FINAL).def --copies $(COPY_SPACING_SELFTEST)/copies.txt > $(COPY_SPACING_SELFTEST)/check.log; then \
	    echo "the copy spacing check passed two copies side by side"; exit 1; fi
	cat $(COPY_SPACING_SELFTEST)/check.log
	grep -q '^under or unread: bank 0 iso_q: copies .* apart$$' $(COPY_SPACING_SELFTEST)/check.log
	echo "copy spacing self-test: two copies side by side fail"

eco-check-copy-spacing: check-copy-spacing
eco-check-copy-spacing-selftest: check-copy-spacing-selftest

# NETLIST RUNS ON THE TOP THAT IS HANDED OFF
# Scan shift through every chain, the power cycle and the unknown-state check,
# on the ECO's netlist with the bank netlist, beside the base's runs of
# netlist-sims.
PRODUCT_NETLIST_SIMS_DIR := $(BUILD)/netlist_sims_eco

.PHONY: product-netlist-sims eco-netlist-sims
product-netlist-sims: $(PRODUCT_TOP_FINAL).v
	$(MAKE) --no-print-directory netlist-sims NETLIST_TOP=$(PRODUCT_TOP_FINAL).v NETLIST_SIMS_DIR=$(PRODUCT_NETLIST_SIMS_DIR)

eco-netlist-sims: product-netlist-sims

# PATH CLASSES
# The worst setup path of each path class of the bank and of the top that is
# handed off, with its clock terms, at the slow corner on sign-off's own
# extraction and with the cell library that sign-off reads (the flow
# platform's copy). The inputs are read where they are, so run the
# sign-offs first.
PATHS_DIR ?= $(BUILD)/path_classes
PATHS_SLOW_LIBS := $(PLATFORM)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(KIT)/sg13g2_sram/lib/$(SRAM)_slow_1p08V_125C.lib

.PHONY: path-classes
path-classes:
	mkdir -p $(PATHS_DIR)
	STAGE_LEVEL=bank STAGE_DB=$(BANK_FINAL).odb STAGE_SPEF=$(BANK_SIGNOFF_DIR)/parasitics/slow_1p08V_125C.spef \
	STAGE_SDC=constraints/l2t_bank.func.sdc STAGE_LIBS="$(PATHS_SLOW_LIBS)" STAGE_OUTPUT=$(PATHS_DIR)/l2t_bank.rpt \
	$(call LAYOUT_STAGE,scripts/stage_paths.tcl,$(PATHS_DIR)/l2t_bank.log) > /dev/null
	STAGE_LEVEL=top STAGE_DB=$(PRODUCT_TOP_FINAL).odb STAGE_SPEF=$(PRODUCT_TOP_SIGNOFF_DIR)/parasitics/slow_1p08V_125C.spef \
	STAGE_SDC=constraints/l2t_top.func.sdc STAGE_LIBS="$(PATHS_SLOW_LIBS) $(BANK_VIEWS)/l2t_bank_slow.lib" \
	CELL_LEFS="$(CELL_LEFS) $(BANK_VIEWS)/l2t_bank.lef" STAGE_OUTPUT=$(PATHS_DIR)/l2t_top.rpt \
	$(call LAYOUT_STAGE,scripts/stage_paths.tcl,$(PATHS_DIR)/l2t_top.log) > /dev/null
	sed -n '1,/^$$/d; /^$$/q; p' $(PATHS_DIR)/l2t_bank.rpt
	sed -n '1,/^$$/d; /^$$/q; p' $(PATHS_DIR)/l2t_top.rpt

# TOP VIEW COMPARISON
# The handed-off top's views against its layout, as the bank's are held
# (bank-view-compare): each corner's view in a one-instance wrapper and the
# layout flat with sign-off's parasitics, compared port by port, against the
# derate convention and the same limit.
TOP_VIEW_COMPARE := $(BUILD)/view_compare/l2t_top
TOP_COMPARE_SPEF_slow := slow_1p08V_125C
TOP_COMPARE_SPEF_typ := typ_1p20V_25C
TOP_COMPARE_SPEF_fast := fast_1p32V_m40C
TOP_COMPARE_LIBS_slow = $(SLOW_LIBS) $(TOP_BANK_LIB)
TOP_COMPARE_LIBS_typ = $(TOP_TYP_LIBS) $(TOP_BANK_TYP_LIB)
TOP_COMPARE_LIBS_fast = $(TOP_FAST_LIBS) $(TOP_BANK_FAST_LIB)
TOP_COMPARE_HELD := test_mode scan_en scan_clk
# Reset and power-board inputs have a bound from the pin, not a port budget
TOP_COMPARE_UNTIMED := rst_n tag_pwr_good tag_pwr_off_req

.PHONY: top-view-compare
top-view-compare: $(foreach corner,$(TOP_VIEW_CORNERS),$(PRODUCT_TOP_VIEWS)/l2t_top_$(corner).lib) $(PRODUCT_TOP_FINAL).v
	mkdir -p $(TOP_VIEW_COMPARE)
	$(PYTHON) scripts/view_wrapper.py $(PRODUCT_TOP_FINAL).v --module l2t_top --output $(TOP_VIEW_COMPARE)/l2t_top_wrapper.v
	rm -f $(TOP_VIEW_COMPARE)/summary.txt $(TOP_VIEW_COMPARE)/failed
	$(foreach corner,$(TOP_VIEW_CORNERS), \
	    COMPARE_HELD="$(TOP_COMPARE_HELD)" COMPARE_UNTIMED="$(TOP_COMPARE_UNTIMED)" \
	    COMPARE_STEP=view COMPARE_OUTPUT=$(TOP_VIEW_COMPARE)/view_$(corner).txt \
	    COMPARE_LEFS=$(PRODUCT_TOP_VIEWS)/l2t_top.lef COMPARE_LIBS=$(PRODUCT_TOP_VIEWS)/l2t_top_$(corner).lib \
	    COMPARE_NETLIST=$(TOP_VIEW_COMPARE)/l2t_top_wrapper.v COMPARE_TOP=l2t_top_wrapper \
	    $(call LAYOUT_STAGE,scripts/compare_views.tcl,$(TOP_VIEW_COMPARE)/view_$(corner).log) > /dev/null && \
	    COMPARE_HELD="$(TOP_COMPARE_HELD)" COMPARE_UNTIMED="$(TOP_COMPARE_UNTIMED)" \
	    COMPARE_STEP=layout COMPARE_OUTPUT=$(TOP_VIEW_COMPARE)/layout_$(corner).txt \
	    COMPARE_LEFS="$(CELL_LEFS) $(TOP_BANK_LEF)" COMPARE_LIBS="$(TOP_COMPARE_LIBS_$(corner))" COMPARE_NETLIST=$(PRODUCT_TOP_FINAL).v \
	    COMPARE_TOP=l2t_top COMPARE_SPEF=$(PRODUCT_TOP_SIGNOFF_DIR)/parasitics/$(TOP_COMPARE_SPEF_$(corner)).spef \
	    $(call LAYOUT_STAGE,scripts/compare_views.tcl,$(TOP_VIEW_COMPARE)/layout_$(corner).log) > /dev/null && \
	    { $(PYTHON) scripts/compare_views.py $(TOP_VIEW_COMPARE)/view_$(corner).txt $(TOP_VIEW_COMPARE)/layout_$(corner).txt \
	        --label $(corner) --limit $(VIEW_COMPARE_LIMIT) >> $(TOP_VIEW_COMPARE)/summary.txt || touch $(TOP_VIEW_COMPARE)/failed; } &&) true
	cat $(TOP_VIEW_COMPARE)/summary.txt
	test ! -e $(TOP_VIEW_COMPARE)/failed

