SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:
.PHONY: FORCE

THREADS ?= 4
ifneq ($(shell test $(THREADS) -ge 1 -a $(THREADS) -le 8 && echo ok),ok)
$(error THREADS must lie between 1 and 8)
endif
BUILD ?= build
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

export THREADS TECH_LEF CELL_LEFS SLOW_LIBS TYP_LIBS FAST_LIBS SYNTH_LEFS LAYOUT_DONT_USE PLATFORM

# CONTENT STAMPS
# A stamp holds the hash of a stage's input files and settings, and is
# rewritten only when that hash changes, so a stage reruns on new content
# and never on a new date alone.
define stamp
	@mkdir -p $(@D)
	@{ printf '%s\n' '$(2)'; sha256sum $(1); } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv $@.new $@; echo "$@: inputs changed"; fi
endef

# LEVELS
# The top reads the bank's views, so its fragment comes second.
include flow/bank/bank.mk
include flow/top/top.mk
include tools/netlist_sims.mk
include mk/model.mk

# FLOORPLAN CHECK CASES
# The cases are small DEFs of the bank's outline, rows, SRAMs and pins. The
# bad one has copy 2 turned by 180 degrees in place, which only the
# orientation check can see.
BANK_GOOD_CASE := tests/cases/l2t_bank_floorplan.def
BANK_ROTATED_CASE := tests/cases/l2t_bank_rotated_macro.def

.PHONY: floorplan-cases
floorplan-cases: $(BANK_DIR)/3_pdn.odb
	$(PYTHON) scripts/make_floorplan_case.py $(BANK_DIR)/3_pdn.def $(BANK_GOOD_CASE) --macro $(SRAM)
	$(PYTHON) scripts/make_floorplan_case.py $(BANK_DIR)/3_pdn.def $(BANK_ROTATED_CASE) --macro $(SRAM) --rotate-lane 2

.PHONY: check-floorplan-selftest
check-floorplan-selftest:
	mkdir -p $(BUILD)/check_floorplan_selftest
	$(BANK_CHECK_FLOORPLAN) --floorplan-only --def $(BANK_GOOD_CASE) > $(BUILD)/check_floorplan_selftest/good.log
	if $(BANK_CHECK_FLOORPLAN) --floorplan-only --def $(BANK_ROTATED_CASE) > $(BUILD)/check_floorplan_selftest/rotated.log; then \
	    echo "check_floorplan passed a rotated SRAM"; exit 1; fi
	grep '^FAIL' $(BUILD)/check_floorplan_selftest/rotated.log
	test "$$(grep -c '^FAIL' $(BUILD)/check_floorplan_selftest/rotated.log)" = 1
	grep -q '^FAIL orientation: copy 2 ' $(BUILD)/check_floorplan_selftest/rotated.log
	echo "check_floorplan self-test: the good case passes, the rotated SRAM fails"

# CI
# The benches and constraints of every level, the bank's flow through
# placement with its floorplan, scan and equivalence checks, and the early
# sign-off of every placed level.
SIGNOFF_LEVELS := l2t_bank l2t_top

# Each part runs even when one before it fails, and any failure fails ci.
.PHONY: ci ci-bench ci-flow ci-early
ci:
	status=0; for part in ci-bench ci-flow ci-early; do $(MAKE) $$part || status=1; done; exit $$status

ci-bench:
	for level in $(SIGNOFF_LEVELS); do $(SIGNOFF) run signoff/$$level.toml --only lock,design,bench || exit 1; done

ci-flow: bank-place bank-modes bank-check-floorplan check-floorplan-selftest bank-equivalence

ci-early: bank-early

.PHONY: clean-bank
clean-bank:
	rm -rf $(BANK_DIR)
