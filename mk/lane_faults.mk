# LANE FAULTS
# Each fault of the table goes into a copy of the bank RTL, in its listed
# lanes only, and a sequential proof compares the copy with the bank. Both
# get the same inputs and SRAM read data, every flop starts at 0, and every
# input, clocks and resets included, is free at every step.
LANE_FAULTS_DIR = $(BUILD)/lane_faults
LANE_FAULT_TABLE := tests/cases/lane_faults.toml
MAKE_LANE_FAULT = $(PYTHON) -B tests/formal/make_lane_fault.py --table $(LANE_FAULT_TABLE)
EQUAL_LANE_FAULTS = $(shell $(MAKE_LANE_FAULT) --list equal)
DIFFERENT_LANE_FAULTS = $(shell $(MAKE_LANE_FAULT) --list different)
LANE_FAULT_SECONDS := 300

# one fault
lane-fault-%:
	rm -rf $(LANE_FAULTS_DIR)/$*
	mkdir -p $(LANE_FAULTS_DIR)/$*
	$(MAKE_LANE_FAULT) --fault $* --output $(LANE_FAULTS_DIR)/$* $(BANK_RTL)
	SRAM_LIBERTY=$(KIT)/sg13g2_sram/lib/$(SRAM)_slow_1p08V_125C.lib CLOCK_GATE_MODEL=tests/formal/sg13g2_slgcp_1.v \
	REFERENCE_RTL="$(BANK_RTL)" FAULTY_RTL="$(addprefix $(LANE_FAULTS_DIR)/$*/rtl/,$(notdir $(BANK_RTL)))" \
	MITER=tests/formal/l2t_bank_miter.sv OBSERVE=$$(cat $(LANE_FAULTS_DIR)/$*/observe) \
	MITER_AIGER=$(LANE_FAULTS_DIR)/$*/miter.aig MITER_MAP=$(LANE_FAULTS_DIR)/$*/miter.map \
	yosys -q -l $(LANE_FAULTS_DIR)/$*/miter.log -c tests/formal/lane_fault_miter.tcl > $(LANE_FAULTS_DIR)/$*/miter.out 2>&1
	timeout $(LANE_FAULT_SECONDS) yosys-abc -c "read_aiger $(LANE_FAULTS_DIR)/$*/miter.aig; strash; print_stats; dprove -r -m -j -v" \
	    > $(LANE_FAULTS_DIR)/$*/prove.log 2>&1 || echo "yosys-abc ended with status $$?" >> $(LANE_FAULTS_DIR)/$*/prove.log

# $(call lane_fault_results,NAMES) prints the outcome of each fault, and
# fails unless every outcome is the one the table expects.
define lane_fault_results
	status=0; \
	for name in $(1); do \
	    $(MAKE_LANE_FAULT) --fault $$name --result $(LANE_FAULTS_DIR)/$$name || status=1; \
	done; \
	test $$status = 0
endef

# PROOFS
# The faults run THREADS at a time. A fault whose proof fails, times out or
# never starts has no "equivalent" line from ABC, so it fails here.
.PHONY: lane-fault-proofs
lane-fault-proofs:
	test -n "$(EQUAL_LANE_FAULTS)"
	mkdir -p $(LANE_FAULTS_DIR)
	$(MAKE) --no-print-directory -s -k -j $(THREADS) $(addprefix lane-fault-,$(EQUAL_LANE_FAULTS)) \
	    > $(LANE_FAULTS_DIR)/proofs.log 2>&1 || true
	if $(call lane_fault_results,$(EQUAL_LANE_FAULTS)); then \
	    echo "LANE FAULTS PASS: $(words $(EQUAL_LANE_FAULTS)) single-lane faults change no bank port"; \
	else \
	    echo "LANE FAULTS FAIL: a single-lane fault was not proved to leave the bank ports unchanged"; exit 1; \
	fi

# SELF-TEST
# The same changes in two lanes, and the inverted test-mode select of one
# lane's reset synchronizer at walk_ready, must each be found different.
.PHONY: lane-fault-proofs-selftest
lane-fault-proofs-selftest:
	test -n "$(DIFFERENT_LANE_FAULTS)"
	mkdir -p $(LANE_FAULTS_DIR)
	$(MAKE) --no-print-directory -s -k -j $(THREADS) $(addprefix lane-fault-,$(DIFFERENT_LANE_FAULTS)) \
	    > $(LANE_FAULTS_DIR)/selftest.log 2>&1 || true
	if $(call lane_fault_results,$(DIFFERENT_LANE_FAULTS)); then \
	    echo "LANE FAULTS SELF-TEST PASS: $(words $(DIFFERENT_LANE_FAULTS)) faults found different"; \
	else \
	    echo "LANE FAULTS SELF-TEST FAIL: a fault that must show was not found different"; exit 1; \
	fi

# BANK BENCH
# The bank alone with the kit's SRAM model. The seed picks the set, the tags
# and the phase of the test-mode reset.
BANK_BENCH_DIR = $(LANE_FAULTS_DIR)/bank_bench
BANK_BENCH := tests/bank/l2t_bank_tb.sv
BANK_BENCH_SEEDS := 1 2

.PHONY: bank-bench
bank-bench:
	status=0; for seed in $(BANK_BENCH_SEEDS); do \
	    $(MAKE) --no-print-directory bank-bench-seed-$$seed || status=1; done; exit $$status

bank-bench-seed-%:
	mkdir -p $(BANK_BENCH_DIR)
	printf '%s\n' -DFUNCTIONAL $(CELL_MODELS) $(SRAM_MODELS) $(BANK_RTL) $(BANK_BENCH) > $(BANK_BENCH_DIR)/files.f
	$(call simulate_clocked,$(BANK_BENCH_DIR)/seed_$*.log,BENCH,-f $(BANK_BENCH_DIR)/files.f --top l2t_bank_tb +seed=$*)

# Self-test: the table's copy of the bank whose lane 2 takes its synchronized
# reset from the second stage in test mode.
BANK_BENCH_SELFTEST_DIR = $(BANK_BENCH_DIR)/selftest

.PHONY: bank-bench-selftest
bank-bench-selftest:
	rm -rf $(BANK_BENCH_SELFTEST_DIR)
	mkdir -p $(BANK_BENCH_SELFTEST_DIR)
	$(MAKE_LANE_FAULT) --fault sync_test_select_inverted --output $(BANK_BENCH_SELFTEST_DIR) $(BANK_RTL)
	printf '%s\n' -DFUNCTIONAL $(CELL_MODELS) $(SRAM_MODELS) $(addprefix $(BANK_BENCH_SELFTEST_DIR)/rtl/,$(notdir $(BANK_RTL))) \
	    $(BANK_BENCH) > $(BANK_BENCH_SELFTEST_DIR)/files.f
	$(SIMULATE) -f $(BANK_BENCH_SELFTEST_DIR)/files.f --top l2t_bank_tb +seed=1 $(PERIOD_PLUSARG) \
	    > $(BANK_BENCH_SELFTEST_DIR)/sim.log 2>&1 || true
	$(call check_period,$(BANK_BENCH_SELFTEST_DIR)/sim.log)
	if grep -q '^BENCH PASS' $(BANK_BENCH_SELFTEST_DIR)/sim.log; then \
	    echo "self-test: the bank with lane 2's test-mode select inverted passed, see $(BANK_BENCH_SELFTEST_DIR)/sim.log"; exit 1; fi
	test "$$(tail -n 1 $(BANK_BENCH_SELFTEST_DIR)/sim.log)" = "BENCH FAIL"
	grep -m 1 'in test mode walk_ready did not rise with rst_n' $(BANK_BENCH_SELFTEST_DIR)/sim.log
	echo "self-test: the bank with lane 2's test-mode select inverted fails the bank bench"
