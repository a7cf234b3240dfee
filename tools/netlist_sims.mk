# NETLIST SIMULATIONS
# Scan shift through every chain, the power cycle of the switched domain and
# the unknown-state check of the control outputs. Each target prints its
# PASS or FAIL line and exits non-zero on failure.
#
#   netlist-scan-bank      four chains of the bank netlist
#   netlist-scan-top       twenty chains of the top netlist with its four bank netlists
#   power-cycle-rtl        power cycles on the RTL, domain registers forced unknown
#   power-cycle-netlist    power cycles on the top and bank netlists, domain cells forced unknown
#   xprop-rtl              control outputs after reset from an unknown start, RTL
#   xprop-netlist          the same on the netlists
#   xprop-top              both of the above
#   netlist-sims           all of the above
#   netlist-sims-selftest  every check run on a bad input, which it must fail
#
# The routed netlists are taken once they exist, and the placed ones until
# then. The targets build no netlist: a missing one fails the target.

NETLIST_SIMS_DIR := $(BUILD)/netlist_sims
NETLIST_BANK ?= $(firstword $(wildcard $(BANK_DIR)/final/l2t_bank.v) $(BANK_DIR)/6_detail.v)
NETLIST_TOP ?= $(firstword $(wildcard $(TOP_DIR)/final/l2t_top.v) $(TOP_DIR)/6_detail.v)
NETLIST_SIM_SEED ?= 1

CELL_MODELS := $(KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v $(KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v
SRAM_MODELS := $(KIT)/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v $(KIT)/sg13g2_sram/verilog/$(SRAM).v
TRACE_MODELS := $(KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v $(KIT)/sg13g2_sram/verilog/$(SRAM).v
BLOCK_RTL := $(BANK_RTL) $(filter-out $(BANK_RTL),$(TOP_RTL))

# The simulator reported that one always_comb block of the lookup may give
# values that differ from run to run, and named POPPY_OFF=link as the way
# around it, so every run sets it.
SIMULATE = POPPY_OFF=link $(POPPY) sim --threads $(THREADS) --seed $(NETLIST_SIM_SEED)
GATE_LEVEL := -nospecify -DFUNCTIONAL

# $(call need_netlist,FILE)
need_netlist = test -f $(1) || { echo "missing netlist $(1)"; exit 1; }

# CLOCK PERIOD
# Every bench runs at the speed grade's period. A bench on clk prints the
# period that it ran at, which must be the grade's.
PERIOD_PLUSARG = +period_ns=$(CLOCK_PERIOD)

# $(call check_period,LOG)
define check_period
	printed="$$(sed -n 's/^clock period \([0-9.]*\) ns$$/\1/p' $(1))"; \
	if [ "$$printed" != "$$(printf '%.3f' $(CLOCK_PERIOD))" ]; then \
	    echo "$(1): clock period '$$printed' ns printed, $(CLOCK_PERIOD) ns expected"; exit 1; fi; \
	echo "clock period $$printed ns in $(1)"
endef

# $(call simulate,LOG,VERDICT,ARGUMENTS) runs one bench and keeps its verdict line.
define simulate
	$(SIMULATE) $(3) $(PERIOD_PLUSARG) > $(1) 2>&1 || { tail -40 $(1); echo "$(2) FAIL: see $(1)"; exit 1; }
	grep -q '^$(2) PASS' $(1) || { tail -40 $(1); echo "$(2) FAIL: no verdict in $(1)"; exit 1; }
	grep '^$(2) PASS' $(1)
endef

# $(call simulate_clocked,LOG,VERDICT,ARGUMENTS) runs one bench on clk.
define simulate_clocked
	$(call simulate,$(1),$(2),$(3))
	$(call check_period,$(1))
endef

# $(call expect_failure,LOG,MESSAGE,ARGUMENTS) runs one bench on a bad input.
# A bench without its period fails too, and must not pass for the bad input.
define expect_failure
	if $(SIMULATE) $(3) $(PERIOD_PLUSARG) > $(1) 2>&1; then echo "self-test: a bad input passed, see $(1)"; exit 1; fi
	! grep -q 'no clock period given' $(1) || { echo "self-test: $(1) ran without a clock period"; exit 1; }
	grep -q '$(2)' $(1) || { tail -40 $(1); echo "self-test: '$(2)' not found in $(1)"; exit 1; }
	@echo "self-test: $(1) failed as it must: $$(grep -m1 '$(2)' $(1))"
endef

# SCAN SHIFT
SCAN_BANK_DIR := $(NETLIST_SIMS_DIR)/scan_bank
SCAN_TOP_DIR := $(NETLIST_SIMS_DIR)/scan_top
SCAN_BENCH := tests/netlist/sram_enable_monitor.sv tests/netlist/scan_chain_checker.sv

.PHONY: netlist-scan-bank netlist-scan-top
netlist-scan-bank:
	$(call need_netlist,$(NETLIST_BANK))
	mkdir -p $(SCAN_BANK_DIR)
	@echo "bank scan shift on $(NETLIST_BANK)"
	$(PYTHON) -B tests/netlist/trace_chains.py --netlist $(NETLIST_BANK) --top l2t_bank --models $(TRACE_MODELS) \
	    --json $(SCAN_BANK_DIR)/chains.json --plusargs $(SCAN_BANK_DIR)/chains.args | tee $(SCAN_BANK_DIR)/trace.log
	printf '%s\n' $(CELL_MODELS) $(SRAM_MODELS) $(NETLIST_BANK) $(SCAN_BENCH) tests/netlist/l2t_bank_scan_tb.sv > $(SCAN_BANK_DIR)/files.f
	$(call simulate,$(SCAN_BANK_DIR)/sim.log,BANK SCAN,$(GATE_LEVEL) -f $(SCAN_BANK_DIR)/files.f -f $(SCAN_BANK_DIR)/chains.args --top l2t_bank_scan_tb)

netlist-scan-top: netlist-scan-bank
	$(call need_netlist,$(NETLIST_TOP))
	mkdir -p $(SCAN_TOP_DIR)
	@echo "top scan shift on $(NETLIST_TOP) with $(NETLIST_BANK)"
	$(PYTHON) -B tests/netlist/trace_chains.py --netlist $(NETLIST_TOP) --top l2t_top --models $(TRACE_MODELS) \
	    --block l2t_bank $(NETLIST_BANK) $(SCAN_BANK_DIR)/chains.json \
	    --json $(SCAN_TOP_DIR)/chains.json --plusargs $(SCAN_TOP_DIR)/chains.args | tee $(SCAN_TOP_DIR)/trace.log
	printf '%s\n' $(CELL_MODELS) $(SRAM_MODELS) $(NETLIST_BANK) $(NETLIST_TOP) $(SCAN_BENCH) tests/netlist/l2t_top_scan_tb.sv > $(SCAN_TOP_DIR)/files.f
	$(call simulate,$(SCAN_TOP_DIR)/sim.log,TOP SCAN,$(GATE_LEVEL) -f $(SCAN_TOP_DIR)/files.f -f $(SCAN_TOP_DIR)/chains.args --top l2t_top_scan_tb)

# POWER CYCLE
# The force list names every register of the bank RTL, as Yosys elaborates
# it, or every flop, latch and SRAM of the bank netlist, in all four banks.
POWER_RTL_DIR := $(NETLIST_SIMS_DIR)/power_cycle_rtl
POWER_NETLIST_DIR := $(NETLIST_SIMS_DIR)/power_cycle_netlist
POWER_BENCH := tb/l2t_ref_model.sv tests/netlist/l2t_power_cycle_tb.sv
POWER_SCOPE := l2t_power_cycle_tb.dut
DOMAIN_INSTANCES := u_bank0 u_bank1 u_bank2 u_bank3

# $(call elaborate_bank,JSON) writes the bank RTL as Yosys elaborates it, with
# the kit cells and the SRAM as black boxes from their Liberty files.
elaborate_bank = yosys -q -l $(1:.json=.log) -p 'read_liberty -lib $(SLOW_LIBS); read_slang $(BANK_RTL) --top l2t_bank; proc; write_json $(1)'

.PHONY: power-cycle-rtl power-cycle-netlist
power-cycle-rtl:
	mkdir -p $(POWER_RTL_DIR)
	$(call elaborate_bank,$(POWER_RTL_DIR)/bank_rtl.json)
	$(PYTHON) -B tests/netlist/make_domain_forces.py --rtl-json $(POWER_RTL_DIR)/bank_rtl.json --scope $(POWER_SCOPE) \
	    --instances $(DOMAIN_INSTANCES) --output $(POWER_RTL_DIR)/domain_forces.svh
	printf '%s\n' -DFUNCTIONAL +incdir+$(POWER_RTL_DIR) $(CELL_MODELS) $(SRAM_MODELS) $(BLOCK_RTL) $(POWER_BENCH) > $(POWER_RTL_DIR)/files.f
	$(call simulate_clocked,$(POWER_RTL_DIR)/sim.log,POWER CYCLE,-f $(POWER_RTL_DIR)/files.f --top l2t_power_cycle_tb)

power-cycle-netlist:
	$(call need_netlist,$(NETLIST_BANK))
	$(call need_netlist,$(NETLIST_TOP))
	mkdir -p $(POWER_NETLIST_DIR)
	@echo "power cycle on $(NETLIST_TOP) with $(NETLIST_BANK)"
	$(PYTHON) -B tests/netlist/make_domain_forces.py --netlist $(NETLIST_BANK) --models $(TRACE_MODELS) --scope $(POWER_SCOPE) \
	    --instances $(DOMAIN_INSTANCES) --output $(POWER_NETLIST_DIR)/domain_forces.svh
	printf '%s\n' +incdir+$(POWER_NETLIST_DIR) $(CELL_MODELS) $(SRAM_MODELS) $(NETLIST_BANK) $(NETLIST_TOP) rtl/l2t_pkg.sv \
	    $(POWER_BENCH) > $(POWER_NETLIST_DIR)/files.f
	$(call simulate_clocked,$(POWER_NETLIST_DIR)/sim.log,POWER CYCLE,$(GATE_LEVEL) -f $(POWER_NETLIST_DIR)/files.f --top l2t_power_cycle_tb)

# CONTROL OUTPUTS FROM AN UNKNOWN START
XPROP_RTL_DIR := $(NETLIST_SIMS_DIR)/xprop_rtl
XPROP_NETLIST_DIR := $(NETLIST_SIMS_DIR)/xprop_netlist

.PHONY: xprop-rtl xprop-netlist xprop-top
xprop-rtl:
	mkdir -p $(XPROP_RTL_DIR)
	printf '%s\n' -DFUNCTIONAL $(CELL_MODELS) $(SRAM_MODELS) $(BLOCK_RTL) tests/netlist/l2t_xprop_tb.sv > $(XPROP_RTL_DIR)/files.f
	$(call simulate_clocked,$(XPROP_RTL_DIR)/sim.log,XPROP,-f $(XPROP_RTL_DIR)/files.f --top l2t_xprop_tb)

xprop-netlist:
	$(call need_netlist,$(NETLIST_BANK))
	$(call need_netlist,$(NETLIST_TOP))
	mkdir -p $(XPROP_NETLIST_DIR)
	@echo "control outputs on $(NETLIST_TOP) with $(NETLIST_BANK)"
	printf '%s\n' $(CELL_MODELS) $(SRAM_MODELS) $(NETLIST_BANK) $(NETLIST_TOP) tests/netlist/l2t_xprop_tb.sv > $(XPROP_NETLIST_DIR)/files.f
	$(call simulate_clocked,$(XPROP_NETLIST_DIR)/sim.log,XPROP,$(GATE_LEVEL) -f $(XPROP_NETLIST_DIR)/files.f --top l2t_xprop_tb)

xprop-top: xprop-rtl xprop-netlist

# Each part runs even when one before it fails, and any failure fails the target.
.PHONY: netlist-sims
netlist-sims:
	status=0; for part in netlist-scan-top power-cycle-rtl power-cycle-netlist xprop-rtl xprop-netlist; do \
	    $(MAKE) --no-print-directory $$part || status=1; done; exit $$status

# SELF-TEST ON BAD INPUTS
# - bank scan: a netlist copy with the scan input of flop 200 of chain 2 tied
#   low, and one with B_MEN of lane 1's SRAM tied high;
# - top scan: a copy of the top netlist with flop 100 of chain 17 cut the same way;
# - power cycle: a force list that also forces the always-on flop behind
#   tag_pwr_off_ack, so that a port goes unknown while the rail is off;
# - control outputs: a top netlist copy in which that flop has no reset and
#   holds its own value.
# The bad copies are written by tests/netlist/make_bad_netlist.py and the bad
# force list by tests/netlist/make_domain_forces.py --also-force.
SELFTEST_DIR := $(NETLIST_SIMS_DIR)/selftest
ACK_FLOP := u_power_seq.ack_q$$_DFF_PP0_

.PHONY: netlist-sims-selftest
netlist-sims-selftest: netlist-scan-top
	mkdir -p $(SELFTEST_DIR)
	$(PYTHON) -B tests/netlist/make_bad_netlist.py --netlist $(NETLIST_BANK) --output $(SELFTEST_DIR)/bank_cut.v \
	    --chains $(SCAN_BANK_DIR)/chains.json --cut-chain 2 200
	sed 's#^$(NETLIST_BANK)$$#$(SELFTEST_DIR)/bank_cut.v#' $(SCAN_BANK_DIR)/files.f > $(SELFTEST_DIR)/bank_cut.f
	$(call expect_failure,$(SELFTEST_DIR)/bank_cut.log,BANK SCAN FAIL,$(GATE_LEVEL) -f $(SELFTEST_DIR)/bank_cut.f -f $(SCAN_BANK_DIR)/chains.args --top l2t_bank_scan_tb)
	$(PYTHON) -B tests/netlist/make_bad_netlist.py --netlist $(NETLIST_BANK) --output $(SELFTEST_DIR)/bank_write.v \
	    --write-enable-high 'g_lane[1].u_lane.u_sram.u_mem'
	sed 's#^$(NETLIST_BANK)$$#$(SELFTEST_DIR)/bank_write.v#' $(SCAN_BANK_DIR)/files.f > $(SELFTEST_DIR)/bank_write.f
	$(call expect_failure,$(SELFTEST_DIR)/bank_write.log,B_MEN of SRAM 1 is 1,$(GATE_LEVEL) -f $(SELFTEST_DIR)/bank_write.f -f $(SCAN_BANK_DIR)/chains.args --top l2t_bank_scan_tb)
	$(PYTHON) -B tests/netlist/make_bad_netlist.py --netlist $(NETLIST_TOP) --output $(SELFTEST_DIR)/top_cut.v \
	    --chains $(SCAN_TOP_DIR)/chains.json --cut-chain 17 100
	sed 's#^$(NETLIST_TOP)$$#$(SELFTEST_DIR)/top_cut.v#' $(SCAN_TOP_DIR)/files.f > $(SELFTEST_DIR)/top_cut.f
	$(call expect_failure,$(SELFTEST_DIR)/top_cut.log,TOP SCAN FAIL,$(GATE_LEVEL) -f $(SELFTEST_DIR)/top_cut.f -f $(SCAN_TOP_DIR)/chains.args --top l2t_top_scan_tb)
	mkdir -p $(SELFTEST_DIR)/forces
	$(call elaborate_bank,$(SELFTEST_DIR)/forces/bank_rtl.json)
	$(PYTHON) -B tests/netlist/make_domain_forces.py --rtl-json $(SELFTEST_DIR)/forces/bank_rtl.json --scope $(POWER_SCOPE) \
	    --instances $(DOMAIN_INSTANCES) --also-force $(POWER_SCOPE).u_power_seq.ack_q --output $(SELFTEST_DIR)/forces/domain_forces.svh
	printf '%s\n' -DFUNCTIONAL +incdir+$(SELFTEST_DIR)/forces $(CELL_MODELS) $(SRAM_MODELS) $(BLOCK_RTL) $(POWER_BENCH) > $(SELFTEST_DIR)/forces.f
	$(call expect_failure,$(SELFTEST_DIR)/forces.log,unknown output tag_pwr_off_ack,-f $(SELFTEST_DIR)/forces.f --top l2t_power_cycle_tb)
	$(PYTHON) -B tests/netlist/make_bad_netlist.py --netlist $(NETLIST_TOP) --output $(SELFTEST_DIR)/top_hold.v --hold-flop '$(ACK_FLOP)'
	printf '%s\n' $(CELL_MODELS) $(SRAM_MODELS) $(NETLIST_BANK) $(SELFTEST_DIR)/top_hold.v tests/netlist/l2t_xprop_tb.sv > $(SELFTEST_DIR)/top_hold.f
	$(call expect_failure,$(SELFTEST_DIR)/top_hold.log,XPROP FAIL,$(GATE_LEVEL) -f $(SELFTEST_DIR)/top_hold.f --top l2t_xprop_tb)
	@echo "netlist simulation self-test: every bad input failed"
