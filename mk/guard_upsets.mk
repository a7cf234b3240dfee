# GUARD UPSETS
# One upset of each guard register and blanking flop of bank 1, swept over
# the cycles of each sequencer state under traffic, with each case's measured
# outcome held to the outcome that the bench lists for it.
GUARD_UPSETS_DIR = $(REVIEW_SIMS_DIR)/guard_upsets
GUARD_UPSETS_BENCH := tests/upset/l2t_guard_upset_tb.sv

# $(call guard_upsets_files,FOLDER,RTL) lists the bench's files with RTL.
define guard_upsets_files
	mkdir -p $(1)
	printf '%s\n' -DFUNCTIONAL $(CELL_MODELS) $(SRAM_MODELS) $(2) tb/l2t_ref_model.sv $(GUARD_UPSETS_BENCH) > $(1)/files.f
endef

.PHONY: guard-upsets guard-upsets-eco guard-upsets-selftest
guard-upsets:
	$(call guard_upsets_files,$(GUARD_UPSETS_DIR),$(BLOCK_RTL))
	$(call simulate_clocked,$(GUARD_UPSETS_DIR)/sim.log,GUARD UPSETS,-f $(GUARD_UPSETS_DIR)/files.f --top l2t_guard_upset_tb)
	grep -c '^case ' $(GUARD_UPSETS_DIR)/sim.log

# The clamp-enable registers in three copies with a vote, as the ECO's patch
# makes them, where the bench lists both as harmless.
VOTED_GUARD_DIR = $(GUARD_UPSETS_DIR)/voted_guard

guard-upsets-eco: $(ECO_RTL_DIR)/patched
	$(call guard_upsets_files,$(VOTED_GUARD_DIR),+define+VOTED_GUARD $(ECO_BLOCK_RTL))
	$(call simulate_clocked,$(VOTED_GUARD_DIR)/sim.log,GUARD UPSETS,-f $(VOTED_GUARD_DIR)/files.f --top l2t_guard_upset_tb)

# Self-test on bad inputs:
# - a copy of the core port whose result port ignores its blanking flops, so
#   that an upset of one of them no longer loses a result;
# - the voted guard of the ECO held to the outcomes listed for the single
#   registers;
# - the design as it is, with the listed outcome of iso_q in RUN turned wrong.
GUARD_SELFTEST_DIR = $(GUARD_UPSETS_DIR)/selftest
UNBLANKED_CORE_PORT = $(GUARD_SELFTEST_DIR)/unblanked/l2t_core_port.sv

guard-upsets-selftest: $(ECO_RTL_DIR)/patched
	rm -rf $(GUARD_SELFTEST_DIR)
	mkdir -p $(dir $(UNBLANKED_CORE_PORT))
	sed 's/^  assign rsp_valid = out_valid_q & ~blank;$$/  assign rsp_valid = out_valid_q;/' \
	    rtl/l2t_core_port.sv > $(UNBLANKED_CORE_PORT)
	test "$$(diff rtl/l2t_core_port.sv $(UNBLANKED_CORE_PORT) | grep -c '^>')" = 1
	$(call guard_upsets_files,$(GUARD_SELFTEST_DIR)/unblanked,$(subst rtl/l2t_core_port.sv,$(UNBLANKED_CORE_PORT),$(BLOCK_RTL)))
	$(call expect_failure,$(GUARD_SELFTEST_DIR)/unblanked/sim.log,core port blanking flop in RUN: measured,\
	    -f $(GUARD_SELFTEST_DIR)/unblanked/files.f --top l2t_guard_upset_tb +register=5)
	$(call guard_upsets_files,$(GUARD_SELFTEST_DIR)/voted,$(ECO_BLOCK_RTL))
	$(call expect_failure,$(GUARD_SELFTEST_DIR)/voted/sim.log,iso_q in RUN: measured harmless,\
	    -f $(GUARD_SELFTEST_DIR)/voted/files.f --top l2t_guard_upset_tb +register=0)
	$(call guard_upsets_files,$(GUARD_SELFTEST_DIR)/listed,$(BLOCK_RTL))
	$(call expect_failure,$(GUARD_SELFTEST_DIR)/listed/sim.log,iso_q in RUN: measured,\
	    -f $(GUARD_SELFTEST_DIR)/listed/files.f --top l2t_guard_upset_tb +register=0 +flip_case=0)
