# VOTED CLAMP ENABLES
# Each copy of the guards' clamp-enable registers is upset for one cycle in
# every sequencer state, in a top running traffic beside an identical top that
# is not upset. No port and no clamp enable may differ.
#
#   eco-vote-upsets-rtl               the patched RTL
#   eco-vote-upsets-netlist           the netlist of the top that is handed off with the bank RTL, copies from its map
#   eco-vote-upsets-selftest          the unpatched guard RTL and spoiled copy lists, which must fail
#   eco-vote-upsets-netlist-selftest  the base netlist, its single registers as copy 0, which must fail
#
# The top that is handed off is the ECO's, with the ECO's map.
ECO_NETLIST ?= $(PRODUCT_TOP_FINAL).v
ECO_COPIES_MAP ?= $(PRODUCT_COPIES)
ECO_BASE_NETLIST ?= $(TOP_DIR)/final/l2t_top.v
ECO_TESTS_DIR = $(BUILD)/eco_tests

VOTE_UPSET_BENCH := tb/l2t_ref_model.sv tests/eco/l2t_vote_upset_tb.sv
MAKE_VOTE_COPIES = $(PYTHON) -B tests/eco/make_vote_copies.py
VOTE_UPSET_BREAKS := decoy swapped no-force no-release state-order
VOTE_UPSET_STATES := RUN DRAIN FLUSH ISOLATE OFF WAIT_GOOD RESET INIT
VOTE_UPSET_SELFTESTS := $(addprefix unpatched-,$(VOTE_UPSET_STATES)) $(VOTE_UPSET_BREAKS)

# $(call vote_upset_files,FOLDER,SOURCES) lists the bench with FOLDER's copy list.
define vote_upset_files
	printf '%s\n' -DFUNCTIONAL +incdir+$(1) $(CELL_MODELS) $(SRAM_MODELS) $(2) $(VOTE_UPSET_BENCH) > $(1)/files.f
endef

# The self-test parts are left out of .PHONY, so that a part without a rule
# fails the loop below and never passes as having nothing to do.
.PHONY: eco-vote-upsets-rtl eco-vote-upsets-netlist eco-vote-upsets-selftest eco-vote-upsets-netlist-selftest
eco-vote-upsets-rtl: $(ECO_RTL_DIR)/patched
	test -f $(ECO_RTL_DIR)/l2t_bank_guard.sv || { echo "missing patched RTL in $(ECO_RTL_DIR)"; exit 1; }
	! cmp -s rtl/l2t_bank_guard.sv $(ECO_RTL_DIR)/l2t_bank_guard.sv || { echo "$(ECO_RTL_DIR) holds the unpatched guard"; exit 1; }
	rm -rf $(ECO_TESTS_DIR)/rtl
	mkdir -p $(ECO_TESTS_DIR)/rtl
	$(MAKE_VOTE_COPIES) --rtl-copies 3 --output $(ECO_TESTS_DIR)/rtl/vote_copies.svh
	$(call vote_upset_files,$(ECO_TESTS_DIR)/rtl,$(ECO_BLOCK_RTL))
	$(call simulate_clocked,$(ECO_TESTS_DIR)/rtl/sim.log,VOTE UPSETS,-f $(ECO_TESTS_DIR)/rtl/files.f --top l2t_vote_upset_tb)

# The top netlist instantiates the bank, which runs as RTL.
eco-vote-upsets-netlist:
	$(call need_netlist,$(ECO_NETLIST))
	test -f $(ECO_COPIES_MAP) || { echo "missing copy map $(ECO_COPIES_MAP)"; exit 1; }
	rm -rf $(ECO_TESTS_DIR)/netlist
	mkdir -p $(ECO_TESTS_DIR)/netlist
	@echo "vote upsets on $(ECO_NETLIST) with the copies of $(ECO_COPIES_MAP)"
	$(MAKE_VOTE_COPIES) --map $(ECO_COPIES_MAP) --netlist $(ECO_NETLIST) --models $(CELL_MODELS) --require-copies 3 \
	    --output $(ECO_TESTS_DIR)/netlist/vote_copies.svh
	$(call vote_upset_files,$(ECO_TESTS_DIR)/netlist,$(BANK_RTL) $(ECO_NETLIST))
	$(call simulate_clocked,$(ECO_TESTS_DIR)/netlist/sim.log,VOTE UPSETS,$(GATE_LEVEL) -f $(ECO_TESTS_DIR)/netlist/files.f --top l2t_vote_upset_tb)

# SELF-TEST ON BAD INPUTS
# - the unpatched guard, which holds each enable in one register, so that one
#   upset opens or closes its bank's clamps, with the upsets in one state per run;
# - the patched RTL with copy lists spoiled five ways: a copy of another bank
#   named in place of one of bank 0 (its pairs leave the clamp enable alone),
#   a copy of the other register named in its place (it disagrees in INIT), a
#   copy left unforced, a copy never released, two state bits swapped.
# The base netlist, its single registers taken as copy 0, must fail as the
# unpatched guard does.
vote_upset_message_decoy := the vote did not follow two copies
vote_upset_message_swapped := copies disagree in the reference
vote_upset_message_no-force := after the force, . expected
vote_upset_message_no-release := after the reload, reference
vote_upset_message_state-order := ^VOTE UPSETS ERROR .*SEQ_STATUS reads

# Each part runs even when one before it fails, and any failure fails the target.
eco-vote-upsets-selftest: $(ECO_RTL_DIR)/patched
	status=0; for part in $(VOTE_UPSET_SELFTESTS); do \
	    $(MAKE) --no-print-directory eco-vote-upsets-selftest-$$part || status=1; done; exit $$status
	@echo "vote upset self-test: every bad input failed"

$(addprefix eco-vote-upsets-selftest-unpatched-,$(VOTE_UPSET_STATES)): eco-vote-upsets-selftest-unpatched-%:
	rm -rf $(ECO_TESTS_DIR)/selftest/unpatched_$*
	mkdir -p $(ECO_TESTS_DIR)/selftest/unpatched_$*
	$(MAKE_VOTE_COPIES) --rtl-copies 1 --output $(ECO_TESTS_DIR)/selftest/unpatched_$*/vote_copies.svh
	$(call vote_upset_files,$(ECO_TESTS_DIR)/selftest/unpatched_$*,$(BLOCK_RTL))
	$(call expect_failure,$(ECO_TESTS_DIR)/selftest/unpatched_$*/sim.log,^VOTE UPSETS FAIL: .* different in [1-9],\
	    -f $(ECO_TESTS_DIR)/selftest/unpatched_$*/files.f --top l2t_vote_upset_tb +upset_state=$*)

$(addprefix eco-vote-upsets-selftest-,$(VOTE_UPSET_BREAKS)): eco-vote-upsets-selftest-%: $(ECO_RTL_DIR)/patched
	test -f $(ECO_RTL_DIR)/l2t_bank_guard.sv || { echo "missing patched RTL in $(ECO_RTL_DIR)"; exit 1; }
	rm -rf $(ECO_TESTS_DIR)/selftest/$*
	mkdir -p $(ECO_TESTS_DIR)/selftest/$*
	$(MAKE_VOTE_COPIES) --rtl-copies 3 --break $* --output $(ECO_TESTS_DIR)/selftest/$*/vote_copies.svh
	$(call vote_upset_files,$(ECO_TESTS_DIR)/selftest/$*,$(ECO_BLOCK_RTL))
	$(call expect_failure,$(ECO_TESTS_DIR)/selftest/$*/sim.log,$(vote_upset_message_$*),\
	    -f $(ECO_TESTS_DIR)/selftest/$*/files.f --top l2t_vote_upset_tb)

eco-vote-upsets-netlist-selftest:
	$(call need_netlist,$(ECO_BASE_NETLIST))
	rm -rf $(ECO_TESTS_DIR)/netlist_selftest
	mkdir -p $(ECO_TESTS_DIR)/netlist_selftest
	$(MAKE_VOTE_COPIES) --base-map $(ECO_TESTS_DIR)/netlist_selftest/copies.txt --netlist $(ECO_BASE_NETLIST) \
	    --models $(CELL_MODELS) --output $(ECO_TESTS_DIR)/netlist_selftest/vote_copies.svh
	$(call vote_upset_files,$(ECO_TESTS_DIR)/netlist_selftest,$(BANK_RTL) $(ECO_BASE_NETLIST))
	$(call expect_failure,$(ECO_TESTS_DIR)/netlist_selftest/sim.log,^VOTE UPSETS FAIL: .* different in [1-9],\
	    $(GATE_LEVEL) -f $(ECO_TESTS_DIR)/netlist_selftest/files.f --top l2t_vote_upset_tb)

# ALL OF THE ABOVE
.PHONY: eco-tests eco-tests-selftest
eco-tests: eco-vote-upsets-rtl eco-vote-upsets-netlist
eco-tests-selftest: eco-vote-upsets-selftest eco-vote-upsets-netlist-selftest
