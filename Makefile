SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:
.PHONY: FORCE

THREADS ?= 4
ifneq ($(shell test $(THREADS) -ge 1 -a $(THREADS) -le 8 && echo ok),ok)
$(error THREADS must lie between 1 and 8)
endif

# SPEED GRADES
# One layout of each level, closed at the faster grade's 7.5 ns, serves both
# grades, since a register-bounded macro's timing arcs do not depend on the
# period. GRADE selects the period of the sign-off configurations and of the
# project's checks: empty for 120 MHz, 133 for 133 MHz. The layouts are built
# under LAYOUT_BUILD at LAYOUT_PERIOD whatever the grade, and each grade's
# checks write to their own folder. The period reaches every constraint file
# through the environment, and sign-off sets it from each configuration's
# modes.
LAYOUT_PERIOD := 7.5
LAYOUT_BUILD := build
GRADE ?=
ifeq ($(GRADE),)
CLOCK_PERIOD := 8.333
GRADE_SUFFIX :=
BUILD ?= build
else ifeq ($(GRADE),133)
CLOCK_PERIOD := 7.5
GRADE_SUFFIX := _133
BUILD ?= build/grade_133
else
$(error GRADE must be empty or 133)
endif
export CLOCK_PERIOD

# Sign-off writes each configuration's run under its name there.
SIGNOFF_RUNS := build/signoff
BANK_CONFIG := signoff/l2t_bank$(GRADE_SUFFIX).toml
TOP_CONFIG := signoff/l2t_top.toml

# The RTL with the patches of eco/ applied
ECO_RTL_DIR ?= $(LAYOUT_BUILD)/eco/rtl

# --record for a run whose figures are to be written to runs/signoff.csv
SIGNOFF_FLAGS ?=
PYTHON ?= python3

SIGNOFF ?= signoff

include tools/tools.mk

# KIT
# Layout reads the flow platform's technology and cell LEF, as sign-off does.
# Synthesis reads the kit's own LEF for its wire estimate.
PDK_ROOT ?= /opt/pdk
FLOW_HOME ?= /opt/orfs/flow
KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
PLATFORM := $(FLOW_HOME)/platforms/ihp-sg13g2
SRAM := RM_IHPSG13_2P_512x32_c2_bm_bist
SRAM_LEF := $(KIT)/sg13g2_sram/lef/$(SRAM).lef
SYNTH_LEFS := $(KIT)/sg13g2_stdcell/lef/sg13g2_tech.lef $(KIT)/sg13g2_stdcell/lef/sg13g2_stdcell.lef $(SRAM_LEF)
TECH_LEF := $(PLATFORM)/lef/sg13g2_tech.lef
CELL_LEFS := $(PLATFORM)/lef/sg13g2_stdcell.lef $(SRAM_LEF)
SLOW_LIBS := $(KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(KIT)/sg13g2_sram/lib/$(SRAM)_slow_1p08V_125C.lib
TYP_LIBS := $(KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib $(KIT)/sg13g2_sram/lib/$(SRAM)_typ_1p20V_25C.lib
FAST_LIBS := $(KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib $(KIT)/sg13g2_sram/lib/$(SRAM)_fast_1p32V_m55C.lib
CELL_GDS := $(KIT)/sg13g2_stdcell/gds/sg13g2_stdcell.gds $(KIT)/sg13g2_sram/gds/$(SRAM).gds
SYNTH_DONT_USE := sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2 sg13g2_sdf* sg13g2_dl*
LAYOUT_DONT_USE := sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2

# SPARE CELLS
# Every input of a spare cell is tied, and no tie cell drives more inputs
# than the library's fanout limit.
SPARE_TIE_LOW := sg13g2_tielo
SPARE_TIE_HIGH := sg13g2_tiehi
SPARE_TIE_FANOUT := 8
# Shortest row that takes spare cells, in um
SPARE_MIN_ROW := 100

export THREADS TECH_LEF CELL_LEFS SLOW_LIBS TYP_LIBS FAST_LIBS SYNTH_LEFS LAYOUT_DONT_USE PLATFORM

# CONTENT STAMPS
# A stamp holds the hash of a stage's input files and settings, and is
# rewritten only when that hash changes, so a stage reruns on new content
# and never on a new date alone. The clock period counts as a setting of
# every stage.
define stamp
	@mkdir -p $(@D)
	@{ printf '%s\n' '$(2) CLOCK_PERIOD=$(CLOCK_PERIOD)'; sha256sum $(1); } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv $@.new $@; echo "$@: inputs changed"; fi
endef

# LEVELS
# The top reads the bank's views, so its fragment comes second.
include flow/bank/bank.mk
include flow/top/top.mk
include eco/eco.mk
include tools/netlist_sims.mk
include mk/review_sims.mk
include mk/eco_tests.mk
include mk/guard_upsets.mk
include mk/clamp_forces.mk
include mk/lane_faults.mk
include mk/model.mk
include mk/checks.mk
include mk/decap_cap.mk
include mk/em.mk
include mk/upf.mk
include mk/droop.mk

# Every stage of a layout runs at the layout's period, whatever the grade.
$(BANK_DIR)/% $(TOP_DIR)/% $(TOP_ECO_DIR)/% $(ECO_RTL_DIR)/%: CLOCK_PERIOD := $(LAYOUT_PERIOD)

# FLOORPLAN CHECK CASES
# The cases are small DEFs of the bank's outline, rows, SRAMs and pins, cut
# from the power-grid stage. The bad one has copy 2 turned by 180 degrees in
# place, which only the orientation check can see.
BANK_CASES := $(BUILD)/check_floorplan_selftest
BANK_GOOD_CASE := $(BANK_CASES)/l2t_bank_floorplan.def
BANK_ROTATED_CASE := $(BANK_CASES)/l2t_bank_rotated_macro.def

$(BANK_GOOD_CASE) $(BANK_ROTATED_CASE) &: $(BANK_DIR)/3_pdn.odb scripts/make_floorplan_case.py
	mkdir -p $(BANK_CASES)
	$(PYTHON) scripts/make_floorplan_case.py $(BANK_DIR)/3_pdn.def $(BANK_GOOD_CASE) --macro $(SRAM)
	$(PYTHON) scripts/make_floorplan_case.py $(BANK_DIR)/3_pdn.def $(BANK_ROTATED_CASE) --macro $(SRAM) --rotate-lane 2

.PHONY: check-floorplan-selftest
check-floorplan-selftest: $(BANK_GOOD_CASE) $(BANK_ROTATED_CASE)
	$(BANK_CHECK_FLOORPLAN) --floorplan-only --def $(BANK_GOOD_CASE) > $(BUILD)/check_floorplan_selftest/good.log
	if $(BANK_CHECK_FLOORPLAN) --floorplan-only --def $(BANK_ROTATED_CASE) > $(BUILD)/check_floorplan_selftest/rotated.log; then \
	    echo "check_floorplan passed a rotated SRAM"; exit 1; fi
	grep '^FAIL' $(BUILD)/check_floorplan_selftest/rotated.log
	test "$$(grep -c '^FAIL' $(BUILD)/check_floorplan_selftest/rotated.log)" = 1
	grep -q '^FAIL orientation: copy 2 ' $(BUILD)/check_floorplan_selftest/rotated.log
	echo "check_floorplan self-test: the good case passes, the rotated SRAM fails"

# SIGN-OFF
# Every level from its sources to GDS, the ECO on the base's routed top, the
# sign-off command on each configuration, and the project's own checks at
# each grade's period. The banks' runs come first, because the tops' check
# of levels reads them. The runs of one wave are independent and go side by
# side, each with THREADS threads, the strict antenna deck on the ECO'd top's
# GDS beside the tops' runs. The base top is signed off at 120 MHz; the ECO'd
# top, which is handed off, at both grades. The netlist runs cover the base's
# top and the ECO's, and flat timing, the view comparisons and the figures
# the ECO's.
LAYOUT_STEPS := bank-views bank-check-lane-spacing-final top-check-pins top-check-pins-selftest top-gds top-check-pins-final \
                top-eco-synth top-eco-gds
GRADE_CHECKS := top-eco-views eco-check-copy-spacing eco-netlist-sims eco-tests clamp-forces review-sims lane-faults \
                flat-timing path-classes bank-view-compare top-view-compare figures spare-report
# Power integrity reads both levels' final layouts and the sign-off runs of
# both grades, so it comes last.
POWER_CHECKS := decap-cap decap-cap-selftest decap-report decap-report-selftest edge-droop edge-droop-selftest \
                em-check em-check-selftest
SIGNOFF_STEPS := layouts signoff-banks signoff-tops checks checks-133 power

.PHONY: signoff layouts signoff-banks signoff-tops checks checks-133 power
signoff:
	STEP_LOGS=$(BUILD)/ci scripts/run_steps.sh $(SIGNOFF_STEPS)

layouts: $(LAYOUT_STEPS)

# The runs of a wave have no prerequisites, so that runs side by side never
# rebuild one stage twice: the layouts step makes their inputs first.
SIGNOFF_LOGS := $(LAYOUT_BUILD)/signoff_logs

signoff-banks:
	$(MAKE) --no-print-directory -k -j2 --output-sync=recurse signoff-run-l2t_bank signoff-run-l2t_bank_133

signoff-tops:
	$(MAKE) --no-print-directory -k -j4 --output-sync=recurse signoff-run-l2t_top signoff-run-l2t_top_eco signoff-run-l2t_top_133 \
	    antenna-strict

signoff-run-%:
	mkdir -p $(SIGNOFF_LOGS)
	$(SIGNOFF) run signoff/$*.toml -j $(THREADS) $(SIGNOFF_FLAGS) > $(SIGNOFF_LOGS)/$*.log 2>&1 || { tail -30 $(SIGNOFF_LOGS)/$*.log; exit 1; }
	tail -3 $(SIGNOFF_LOGS)/$*.log

checks:
	STEP_LOGS=$(BUILD)/ci/checks scripts/run_steps.sh netlist-sims $(GRADE_CHECKS)

checks-133:
	$(MAKE) --no-print-directory GRADE=133 checks

power:
	STEP_LOGS=$(BUILD)/ci/power scripts/run_steps.sh $(POWER_CHECKS)

# PICTURES
# The layout pictures of the README and the run records, drawn from the bank's
# and the handed-off top's final DEF with their cells coloured by unit. The
# top's fences are read from its floorplan, since they are removed before
# repair.
TOP_PICTURE := doc/l2t_top.png
BANK_PICTURE := runs/l2t_bank.png
.PHONY: pictures
pictures: $(PRODUCT_TOP_FINAL).def $(BANK_FINAL).def
	$(PYTHON) scripts/render_layout.py top $(PRODUCT_TOP_FINAL).def --lef $(CELL_LEFS) --bank-def $(BANK_FINAL).def \
	    --fences $(TOP_DIR)/1_floorplan.def --width 1200 --png $(TOP_PICTURE)
	$(PYTHON) scripts/render_layout.py bank $(BANK_FINAL).def --lef $(CELL_LEFS) --width 700 --png $(BANK_PICTURE)

# HAND-OFF VIEWS
# One folder for both grades: the ECO'd top's full GDS, abstract, Liberty by
# corner, netlist and SPEF by corner, the bank's abstract, Liberty, netlist
# and SPEF, and the power intent, once, since the macro's arcs do not depend
# on the period; and an SDC set for each grade, written on the final layout
# at the grade's period. The manifest names both periods, the commit and the
# run. The raw constraints source the sign-off's helper, so only the written
# SDC goes out.
HANDOFF := $(LAYOUT_BUILD)/handoff
HANDOFF_RUN ?= local
.PHONY: handoff
handoff: bank-views $(PRODUCT_TOP_VIEWS_TARGET)
	rm -rf $(HANDOFF)
	mkdir -p $(HANDOFF)
	cp $(PRODUCT_TOP_FINAL).gds $(PRODUCT_TOP_VIEWS)/l2t_top.lef $(PRODUCT_TOP_VIEWS)/l2t_top_*.lib $(PRODUCT_TOP_VIEWS)/l2t_top.v $(HANDOFF)/
	cp $(foreach corner,$(TOP_SPEF_CORNERS),$(PRODUCT_TOP_VIEWS)/l2t_top_$(corner).spef) $(HANDOFF)/
	cp $(foreach grade,$(HANDOFF_GRADES),$(foreach mode,$(TOP_MODES),$(PRODUCT_TOP_VIEWS)/l2t_top_$(grade).$(mode).sdc)) $(HANDOFF)/
	cp $(BANK_VIEWS)/l2t_bank.lef $(BANK_VIEWS)/l2t_bank.v $(BANK_VIEWS)/*.lib $(BANK_VIEWS)/*.spef $(HANDOFF)/
	cp upf/l2t.upf $(HANDOFF)/
	$(PYTHON) scripts/handoff_manifest.py $(HANDOFF) --run $(HANDOFF_RUN) \
	    $(foreach grade,$(HANDOFF_GRADES),--grade $(grade)=$(HANDOFF_PERIOD_$(grade)))

# CI
# The benches and constraints of every level, the bank's flow through
# placement with its floorplan, scan and equivalence checks, the early
# sign-off of every placed level, and the top's pins against the pin table.
# The top is placed against the bank's views, so the bank is taken through
# routing first.

# Each part runs even when one before it fails, and any failure fails ci.
# The function checks write to their own folders, so that a whole sign-off run
# under build/signoff is never emptied by them.
.PHONY: ci ci-function ci-review ci-flow ci-early
ci:
	scripts/run_steps.sh ci-function ci-review ci-flow bank-views bank-check-lane-spacing-final ci-early ci-pins

# The mutant runs are the longest part of CI, and CI has the machine to itself.
CI_JOBS ?= 8

ci-function:
	$(SIGNOFF) run signoff/l2t_top.toml --only lock,design,bench,mutants,coverage -j $(CI_JOBS) \
	    --out $(BUILD)/signoff/ci/l2t_top
	$(SIGNOFF) run signoff/l2t_bank.toml --only lock,design -j $(THREADS) --out $(BUILD)/signoff/ci/l2t_bank

ci-flow: bank-place bank-modes bank-check-floorplan check-floorplan-selftest bank-check-lane-spacing bank-equivalence

ci-early: bank-early

# The top's pins against the pin table, on its floorplan, with the self-test.
.PHONY: ci-pins
ci-pins: top-check-pins top-check-pins-selftest

# The review runs (upset reload, torn capture, queue depths), the proofs that
# a fault in one lane changes no bank port, the bank's own bench, the
# directed runs of one loss-flag copy set alone, the upsets of each copy of
# the ECO's voted clamp enables on the patched RTL, the power cycles with
# the banks' outputs forced behind closed clamps and the power intent against
# the RTL and the patched RTL, each with its self-test.
ci-review: review-sims review-sims-selftest lane-faults lane-faults-selftest loss-copies loss-copies-selftest \
           eco-vote-upsets-rtl eco-vote-upsets-selftest clamp-forces-rtl clamp-forces-selftest \
           upf-check upf-check-selftest

.PHONY: lane-faults lane-faults-selftest
lane-faults: lane-fault-proofs bank-bench
lane-faults-selftest: lane-fault-proofs-selftest bank-bench-selftest

.PHONY: clean-bank
clean-bank:
	rm -rf $(BANK_DIR)
