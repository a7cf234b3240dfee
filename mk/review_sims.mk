include tools/review_sims.mk

REVIEW_SIMS_DIR = $(BUILD)/review_sims

# UPSET RELOAD
UPSET_DIR = $(REVIEW_SIMS_DIR)/upset
UPSET_BENCH := tests/upset/l2t_upset_tb.sv

.PHONY: upset-reload
upset-reload:
	mkdir -p $(UPSET_DIR)
	printf '%s\n' -DFUNCTIONAL $(CELL_MODELS) $(SRAM_MODELS) $(BANK_RTL) $(UPSET_BENCH) > $(UPSET_DIR)/files.f
	$(call simulate_clocked,$(UPSET_DIR)/sim.log,UPSET,-f $(UPSET_DIR)/files.f --top l2t_upset_tb)

# TORN CAPTURE
# The clamp of one bank and the port stages behind it are synthesized alone,
# and the netlist is simulated with the delays of each corner.
TORN_DIR = $(REVIEW_SIMS_DIR)/torn
TORN_COMMON_RTL := rtl/l2t_pkg.sv rtl/l2t_clock_gate.sv rtl/l2t_clamp.sv
TORN_DCMD_RTL := $(TORN_COMMON_RTL) rtl/l2t_dcmd_port.sv tests/netlist/l2t_dcmd_path.sv
TORN_SNOOP_RTL := $(TORN_COMMON_RTL) rtl/l2t_snoop_unit.sv tests/netlist/l2t_snoop_path.sv

# $(call torn_netlist,FOLDER,PATH,RTL) synthesizes l2t_PATH_path and writes its SDF at both corners.
define torn_netlist
	rm -rf $(1)
	mkdir -p $(1)/synth/reports
	DESIGN=l2t_$(2)_path RTL_FILES="$(3)" KEEP_MODULES="" SYNTH_SDC=tests/netlist/l2t_$(2)_path.sdc \
	SYNTH_NETLIST=$(1)/synth/l2t_$(2)_path.v SYNTH_STAGES=$(1)/synth/stages \
	SYNTH_REPORTS=$(1)/synth/reports DONT_USE_CELLS="$(SYNTH_DONT_USE)" \
	$(SYNTHESIZE) > $(1)/synth/synth.log 2>&1
	SDF_LIBERTIES="$(SLOW_LIBS)" SDF_NETLIST=$(1)/synth/l2t_$(2)_path.v SDF_TOP=l2t_$(2)_path \
	SDF_SDC=tests/netlist/l2t_$(2)_path.sdc SDF_OUTPUT=$(1)/slow.sdf SDF_REPORT=$(1)/timing_slow.rpt \
	$(WRITE_SDF) > $(1)/sdf_slow.log 2>&1
	SDF_LIBERTIES="$(FAST_LIBS)" SDF_NETLIST=$(1)/synth/l2t_$(2)_path.v SDF_TOP=l2t_$(2)_path \
	SDF_SDC=tests/netlist/l2t_$(2)_path.sdc SDF_OUTPUT=$(1)/fast.sdf SDF_REPORT=$(1)/timing_fast.rpt \
	$(WRITE_SDF) > $(1)/sdf_fast.log 2>&1
	printf '%s\n' $(CELL_MODELS) $(1)/synth/l2t_$(2)_path.v tests/netlist/l2t_$(2)_path_tb.sv > $(1)/files.f
endef

# $(call check_sweep,LOG) fails unless the sweep's offsets cover one whole
# clock period, from the edge to the last step before the next.
define check_sweep
	awk -v period=$(CLOCK_PERIOD) '/^sweep of [0-9]+ points at [0-9]+ ps steps / { points = $$3; step = $$6 / 1000 } \
	    END { span = points * step; print "sweep spans " span " ns of the " period " ns period"; \
	          exit !(points > 0 && span >= period - 0.0005 && span < period + step - 0.0005) }' $(1)
endef

# $(call torn_simulate,FOLDER,PATH,CORNER) runs the sweep with one corner's delays.
define torn_simulate
	$(call simulate_clocked,$(1)/$(3).log,TORN CAPTURE,$(TIMED_$(3)) -f $(1)/files.f --top l2t_$(2)_path_tb +sdf=$(1)/$(3).sdf)
	$(call check_sweep,$(1)/$(3).log)
	$(call sdf_applied,$(1)/$(3).log)
	grep -E '^(sweep|close|release)' $(1)/$(3).log
	$(call timing_checks,$(1)/$(3).log) > $(1)/$(3)_timing_checks.txt
	cat $(1)/$(3)_timing_checks.txt
endef

.PHONY: torn-capture-dcmd torn-capture-snoop torn-capture
torn-capture-dcmd:
	$(call torn_netlist,$(TORN_DIR)/dcmd,dcmd,$(TORN_DCMD_RTL))
	$(call torn_simulate,$(TORN_DIR)/dcmd,dcmd,slow)
	$(call torn_simulate,$(TORN_DIR)/dcmd,dcmd,fast)

torn-capture-snoop:
	$(call torn_netlist,$(TORN_DIR)/snoop,snoop,$(TORN_SNOOP_RTL))
	$(call torn_simulate,$(TORN_DIR)/snoop,snoop,slow)
	$(call torn_simulate,$(TORN_DIR)/snoop,snoop,fast)

# Each part runs even when one before it fails, and any failure fails the target.
torn-capture:
	status=0; for part in torn-capture-dcmd torn-capture-snoop; do \
	    $(MAKE) --no-print-directory $$part || status=1; done; exit $$status

.PHONY: review-sims
review-sims:
	status=0; for part in upset-reload torn-capture-dcmd torn-capture-snoop queue-depths; do \
	    $(MAKE) --no-print-directory $$part || status=1; done; exit $$status

# SELF-TEST ON BAD INPUTS
# - upset reload: a copy of the lane register whose gate opens on a load only,
#   as before the reload was added;
# - torn capture: copies of the command port and of the snoop unit whose port
#   ignores the blanking flop, and the good command path simulated with its
#   delays and timing checks off.
REVIEW_SELFTEST_DIR = $(REVIEW_SIMS_DIR)/selftest
LOAD_ONLY_REGISTER = $(REVIEW_SELFTEST_DIR)/upset/l2t_lane_register.sv
UNBLANKED_DCMD_PORT = $(REVIEW_SELFTEST_DIR)/dcmd_port/l2t_dcmd_port.sv
UNBLANKED_SNOOP_UNIT = $(REVIEW_SELFTEST_DIR)/snoop_unit/l2t_snoop_unit.sv

.PHONY: upset-reload-selftest torn-capture-selftest review-sims-selftest
upset-reload-selftest:
	rm -rf $(REVIEW_SELFTEST_DIR)/upset
	mkdir -p $(REVIEW_SELFTEST_DIR)/upset
	sed 's/^  assign enable = load | disagree | ~rst_n;$$/  assign enable = load | ~rst_n;/' rtl/l2t_lane_register.sv > $(LOAD_ONLY_REGISTER)
	test "$$(diff rtl/l2t_lane_register.sv $(LOAD_ONLY_REGISTER) | grep -c '^>')" = 1
	printf '%s\n' -DFUNCTIONAL $(CELL_MODELS) $(SRAM_MODELS) $(subst rtl/l2t_lane_register.sv,$(LOAD_ONLY_REGISTER),$(BANK_RTL)) \
	    $(UPSET_BENCH) > $(REVIEW_SELFTEST_DIR)/upset/files.f
	$(call expect_failure,$(REVIEW_SELFTEST_DIR)/upset/sim.log,UPSET FAIL,-f $(REVIEW_SELFTEST_DIR)/upset/files.f --top l2t_upset_tb)
	grep -E 'UPSET FAIL: .* [1-9][0-9]* single-lane upsets not reloaded, outputs different in [1-9][0-9]* cycles' \
	    $(REVIEW_SELFTEST_DIR)/upset/sim.log

torn-capture-selftest: torn-capture-dcmd
	rm -rf $(REVIEW_SELFTEST_DIR)/dcmd_port $(REVIEW_SELFTEST_DIR)/snoop_unit
	mkdir -p $(REVIEW_SELFTEST_DIR)/dcmd_port $(REVIEW_SELFTEST_DIR)/snoop_unit
	sed 's/^  assign port_valid = stage2_valid_q & ~blank;$$/  assign port_valid = stage2_valid_q;/' \
	    rtl/l2t_dcmd_port.sv > $(UNBLANKED_DCMD_PORT)
	test "$$(diff rtl/l2t_dcmd_port.sv $(UNBLANKED_DCMD_PORT) | grep -c '^>')" = 1
	$(call torn_netlist,$(REVIEW_SELFTEST_DIR)/dcmd,dcmd,$(subst rtl/l2t_dcmd_port.sv,$(UNBLANKED_DCMD_PORT),$(TORN_DCMD_RTL)))
	$(call expect_failure,$(REVIEW_SELFTEST_DIR)/dcmd/slow.log,close sweep point [0-9]*: port valid 1,$(TIMED_slow) \
	    -f $(REVIEW_SELFTEST_DIR)/dcmd/files.f --top l2t_dcmd_path_tb +sdf=$(REVIEW_SELFTEST_DIR)/dcmd/slow.sdf)
	sed 's/^  assign snoop_rsp_data = out_data_q & {SNOOP_RSP_W{~(out_from_bank_q & blank)}};$$/  assign snoop_rsp_data = out_data_q;/' \
	    rtl/l2t_snoop_unit.sv > $(UNBLANKED_SNOOP_UNIT)
	test "$$(diff rtl/l2t_snoop_unit.sv $(UNBLANKED_SNOOP_UNIT) | grep -c '^>')" = 1
	$(call torn_netlist,$(REVIEW_SELFTEST_DIR)/snoop,snoop,$(subst rtl/l2t_snoop_unit.sv,$(UNBLANKED_SNOOP_UNIT),$(TORN_SNOOP_RTL)))
	$(call expect_failure,$(REVIEW_SELFTEST_DIR)/snoop/slow.log,close sweep point [0-9]*: response,$(TIMED_slow) \
	    -f $(REVIEW_SELFTEST_DIR)/snoop/files.f --top l2t_snoop_path_tb +sdf=$(REVIEW_SELFTEST_DIR)/snoop/slow.sdf)
	$(call expect_failure,$(REVIEW_SELFTEST_DIR)/untimed.log,no close of the clamps tore a first-stage capture,$(UNTIMED) \
	    -f $(TORN_DIR)/dcmd/files.f --top l2t_dcmd_path_tb +sdf=$(TORN_DIR)/dcmd/slow.sdf)

review-sims-selftest:
	status=0; for part in upset-reload-selftest torn-capture-selftest queue-depths-selftest; do \
	    $(MAKE) --no-print-directory $$part || status=1; done; exit $$status

# QUEUE DEPTHS
# The testbench's fifo run, all four cores on one bank, with the request
# queue at other depths than the design's 7: at 4 the credit loop just fits,
# 8 is a power of two with no unused pointer code, and 12 is deeper.
QUEUE_DEPTHS := 4 8 12
DEPTH_DIR = $(REVIEW_SIMS_DIR)/depth
DEPTH_BENCH := tb/l2t_ref_model.sv tb/l2t_tb.sv

# $(call depth_files,FOLDER,DEPTH,LANE) lists the bench's files with the
# package's queue depth set to DEPTH and the lane taken from LANE.
define depth_files
	mkdir -p $(1)
	sed 's/^  localparam int QUEUE_DEPTH = 7;$$/  localparam int QUEUE_DEPTH = $(2);/' rtl/l2t_pkg.sv > $(1)/l2t_pkg.sv
	test "$$(diff rtl/l2t_pkg.sv $(1)/l2t_pkg.sv | grep -c '^>')" = 1
	printf '%s\n' +define+PERIOD_REPORT +incdir+tests/cases $(CELL_MODELS) $(SRAM_MODELS) \
	    $(subst rtl/l2t_lane.sv,$(3),$(subst rtl/l2t_pkg.sv,$(1)/l2t_pkg.sv,$(BLOCK_RTL))) $(DEPTH_BENCH) > $(1)/files.f
endef

.PHONY: queue-depths queue-depths-selftest
queue-depths:
	status=0; for depth in $(QUEUE_DEPTHS); do \
	    $(MAKE) --no-print-directory queue-depth-$$depth || status=1; done; exit $$status

queue-depth-%:
	$(call depth_files,$(DEPTH_DIR)/$*,$*,rtl/l2t_lane.sv)
	$(call simulate_clocked,$(DEPTH_DIR)/$*/fifo.log,BENCH,-f $(DEPTH_DIR)/$*/files.f --top l2t_tb +test=fifo)

# Self-test: a copy of the lane whose guard of unused pointer codes compares
# in the pointer's own width, so that at a depth of 8 the depth truncates to
# 0 and every issue reads entry 0.
TRUNCATING_LANE = $(REVIEW_SELFTEST_DIR)/depth/l2t_lane.sv
queue-depths-selftest:
	rm -rf $(REVIEW_SELFTEST_DIR)/depth
	mkdir -p $(REVIEW_SELFTEST_DIR)/depth
	sed "s/(int'(voted.pointers.read_ptr) < QUEUE_DEPTH)/(voted.pointers.read_ptr < PTR_W'(QUEUE_DEPTH))/" \
	    rtl/l2t_lane.sv > $(TRUNCATING_LANE)
	test "$$(diff rtl/l2t_lane.sv $(TRUNCATING_LANE) | grep -c '^>')" = 1
	$(call depth_files,$(REVIEW_SELFTEST_DIR)/depth/8,8,$(TRUNCATING_LANE))
	$(SIMULATE) -f $(REVIEW_SELFTEST_DIR)/depth/8/files.f --top l2t_tb +test=fifo $(PERIOD_PLUSARG) \
	    > $(REVIEW_SELFTEST_DIR)/depth/8/fifo.log 2>&1 || true
	$(call check_period,$(REVIEW_SELFTEST_DIR)/depth/8/fifo.log)
	if grep -q '^BENCH PASS' $(REVIEW_SELFTEST_DIR)/depth/8/fifo.log; then \
	    echo "self-test: the truncating lane passed, see $(REVIEW_SELFTEST_DIR)/depth/8/fifo.log"; exit 1; fi
	grep -q '^BENCH FAIL' $(REVIEW_SELFTEST_DIR)/depth/8/fifo.log
	grep -m 1 'unexpected result' $(REVIEW_SELFTEST_DIR)/depth/8/fifo.log
	echo "self-test: the truncating lane fails the fifo run at a depth of 8"

# LOSS-FLAG COPIES
# One bank's copy of the loss flag set alone at each offset from 2 to 8 cycles
# after a snoop hit in M is accepted. The snoop response and the data-array
# commands must agree, and the sequencer must pass OFF, RESET and INIT to RUN.
LOSS_COPIES_DIR = $(REVIEW_SIMS_DIR)/loss_copies
LOSS_COPIES_BENCH := tests/loss/l2t_loss_copy_tb.sv

.PHONY: loss-copies loss-copies-selftest
loss-copies:
	mkdir -p $(LOSS_COPIES_DIR)
	printf '%s\n' -DFUNCTIONAL $(CELL_MODELS) $(SRAM_MODELS) $(BLOCK_RTL) tb/l2t_ref_model.sv $(LOSS_COPIES_BENCH) > $(LOSS_COPIES_DIR)/files.f
	$(call simulate_clocked,$(LOSS_COPIES_DIR)/sim.log,LOSS COPIES,-f $(LOSS_COPIES_DIR)/files.f --top l2t_loss_copy_tb)

# Self-test: a copy of the top in which each data-array port samples its own
# bank's clamp enable only, so that a copy set in another bank blanks the
# snoop response but not the command.
OWN_BANK_TOP = $(LOSS_COPIES_DIR)/selftest/l2t_top.sv
loss-copies-selftest:
	rm -rf $(LOSS_COPIES_DIR)/selftest
	mkdir -p $(LOSS_COPIES_DIR)/selftest
	sed 's/^      \.tag_iso    (tag_iso),$$/      .tag_iso    ({NUM_BANKS{tag_iso[b]}}),/' rtl/l2t_top.sv > $(OWN_BANK_TOP)
	test "$$(diff rtl/l2t_top.sv $(OWN_BANK_TOP) | grep -c '^>')" = 1
	printf '%s\n' -DFUNCTIONAL $(CELL_MODELS) $(SRAM_MODELS) $(subst rtl/l2t_top.sv,$(OWN_BANK_TOP),$(BLOCK_RTL)) \
	    tb/l2t_ref_model.sv $(LOSS_COPIES_BENCH) > $(LOSS_COPIES_DIR)/selftest/files.f
	$(call expect_failure,$(LOSS_COPIES_DIR)/selftest/sim.log,^LOSS COPIES FAIL: .*agreement broken in [1-9],\
	    -f $(LOSS_COPIES_DIR)/selftest/files.f --top l2t_loss_copy_tb)
