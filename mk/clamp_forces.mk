# CLOSED CLAMPS WITH FORCED BANK OUTPUTS
# The testbench's powerdown run, built with every clamped output of each bank
# forced active from OFF until the first edge of INIT, in a power cycle with
# the rail kept on and one with it cut. No forced value may reach a port. It
# runs on the RTL, on the patched RTL of the ECO, and on the netlist of the
# ECO'd top, which is handed off, with the bank's netlist. The forces reach inside the design, which the
# bench that sign-off runs must not, so the sign-off's mutants that leave a
# clamp open are caught here (specification, "Clamps").
CLAMP_FORCES_DIR = $(REVIEW_SIMS_DIR)/clamp_forces
CLAMP_FORCES_BENCH := +define+CLAMP_FORCES +define+PERIOD_REPORT +incdir+tests/clamp +incdir+tests/cases tb/l2t_ref_model.sv tb/l2t_tb.sv
CLAMP_FORCES_RUN := --top l2t_tb +test=powerdown

# $(call clamp_forces_files,FOLDER,SOURCES) lists the bench's files.
define clamp_forces_files
	mkdir -p $(1)
	printf '%s\n' -DFUNCTIONAL $(CELL_MODELS) $(SRAM_MODELS) $(2) $(CLAMP_FORCES_BENCH) > $(1)/files.f
endef

.PHONY: clamp-forces clamp-forces-rtl clamp-forces-eco clamp-forces-netlist clamp-forces-selftest
clamp-forces: clamp-forces-rtl clamp-forces-eco clamp-forces-netlist

clamp-forces-rtl:
	$(call clamp_forces_files,$(CLAMP_FORCES_DIR)/rtl,$(BLOCK_RTL))
	$(call simulate_clocked,$(CLAMP_FORCES_DIR)/rtl/sim.log,BENCH,-f $(CLAMP_FORCES_DIR)/rtl/files.f $(CLAMP_FORCES_RUN))
	grep 'clamped power cycle' $(CLAMP_FORCES_DIR)/rtl/sim.log

clamp-forces-eco: $(ECO_RTL_DIR)/patched
	$(call clamp_forces_files,$(CLAMP_FORCES_DIR)/eco,$(ECO_BLOCK_RTL))
	$(call simulate_clocked,$(CLAMP_FORCES_DIR)/eco/sim.log,BENCH,-f $(CLAMP_FORCES_DIR)/eco/files.f $(CLAMP_FORCES_RUN))
	grep 'clamped power cycle' $(CLAMP_FORCES_DIR)/eco/sim.log

clamp-forces-netlist:
	$(call need_netlist,$(ECO_NETLIST))
	$(call need_netlist,$(NETLIST_BANK))
	$(call clamp_forces_files,$(CLAMP_FORCES_DIR)/netlist,$(NETLIST_BANK) $(ECO_NETLIST) rtl/l2t_pkg.sv)
	$(call simulate_clocked,$(CLAMP_FORCES_DIR)/netlist/sim.log,BENCH,$(GATE_LEVEL) -f $(CLAMP_FORCES_DIR)/netlist/files.f $(CLAMP_FORCES_RUN))
	grep 'clamped power cycle' $(CLAMP_FORCES_DIR)/netlist/sim.log

# Self-test: the guard's enable held at 0 ahead of the OR with the loss flag,
# and a clamp held open, the two mutants that sign-off's bench leaves alive.
CLAMP_SELFTEST_DIR = $(CLAMP_FORCES_DIR)/selftest

# $(call bench_fails,FOLDER) runs the bench of FOLDER, which must end in
# BENCH FAIL; the bench prints its verdict and leaves the exit status alone.
define bench_fails
	$(SIMULATE) -f $(1)/files.f $(CLAMP_FORCES_RUN) $(PERIOD_PLUSARG) > $(1)/sim.log 2>&1 || true
	$(call check_period,$(1)/sim.log)
	if grep -q '^BENCH PASS' $(1)/sim.log; then echo "self-test: a bad input passed, see $(1)/sim.log"; exit 1; fi
	grep -q '^BENCH FAIL' $(1)/sim.log || { tail -20 $(1)/sim.log; echo "self-test: no verdict in $(1)/sim.log"; exit 1; }
endef

clamp-forces-selftest:
	rm -rf $(CLAMP_SELFTEST_DIR)
	mkdir -p $(CLAMP_SELFTEST_DIR)/guard $(CLAMP_SELFTEST_DIR)/clamp
	sed 's/^  assign iso_enable = iso_q | loss_flag;$$/  assign iso_enable = 1'"'"'b0 | loss_flag;/' \
	    rtl/l2t_bank_guard.sv > $(CLAMP_SELFTEST_DIR)/guard/l2t_bank_guard.sv
	test "$$(diff rtl/l2t_bank_guard.sv $(CLAMP_SELFTEST_DIR)/guard/l2t_bank_guard.sv | grep -c '^>')" = 1
	$(call clamp_forces_files,$(CLAMP_SELFTEST_DIR)/guard,$(subst rtl/l2t_bank_guard.sv,$(CLAMP_SELFTEST_DIR)/guard/l2t_bank_guard.sv,$(BLOCK_RTL)))
	$(call bench_fails,$(CLAMP_SELFTEST_DIR)/guard)
	sed 's/^  assign port_enable = test_mode | ~tag_iso;$$/  assign port_enable = 1'"'"'b1 | ~tag_iso;/' \
	    rtl/l2t_clamp.sv > $(CLAMP_SELFTEST_DIR)/clamp/l2t_clamp.sv
	test "$$(diff rtl/l2t_clamp.sv $(CLAMP_SELFTEST_DIR)/clamp/l2t_clamp.sv | grep -c '^>')" = 1
	$(call clamp_forces_files,$(CLAMP_SELFTEST_DIR)/clamp,$(subst rtl/l2t_clamp.sv,$(CLAMP_SELFTEST_DIR)/clamp/l2t_clamp.sv,$(BLOCK_RTL)))
	$(call bench_fails,$(CLAMP_SELFTEST_DIR)/clamp)
	grep -h -m 1 'ERROR' $(CLAMP_SELFTEST_DIR)/guard/sim.log $(CLAMP_SELFTEST_DIR)/clamp/sim.log
	echo "clamp forces self-test: an enable held at 0 and a clamp held open both fail"
