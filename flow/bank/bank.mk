include flow/bank/settings.mk

BANK_DIR ?= $(LAYOUT_BUILD)/l2t_bank
BANK_RTL ?= rtl/l2t_pkg.sv rtl/l2t_bank_pkg.sv rtl/l2t_sram.sv rtl/l2t_clock_gate.sv rtl/l2t_reset_sync.sv \
            rtl/l2t_voter.sv rtl/l2t_lane_register.sv rtl/l2t_lane_lookup.sv rtl/l2t_lane.sv rtl/l2t_bank.sv
BANK_SDC := constraints/l2t_bank.func.sdc
BANK_SDC_FILES := constraints/l2t_bank.common.sdc constraints/l2t_bank.func.sdc constraints/l2t_bank.scan_shift.sdc
BANK_NETLIST := $(BANK_DIR)/synth/l2t_bank.v
BANK_COMMON := flow/common/read_libraries.tcl flow/common/load_stage.tcl flow/common/save_stage.tcl flow/common/checks.tcl flow/common/via_resistance.tcl flow/common/corner_spef.tcl \
               $(TECH_LEF) $(CELL_LEFS) $(SLOW_LIBS) $(PLATFORM)/setRC.tcl

# Settings that every layout stage reads
BANK_SETTINGS = BANK_WIDTH=$(BANK_WIDTH) BANK_HEIGHT=$(BANK_HEIGHT) BANK_SRAM_HALO=$(BANK_SRAM_HALO) \
                SIGNAL_LAYERS=$(BANK_SIGNAL_LAYERS) BANK_PIN_LAYERS="$(BANK_PIN_LAYERS)" \
                BANK_PLACE_DENSITY=$(BANK_PLACE_DENSITY) BANK_SCAN_CHAINS=$(BANK_SCAN_CHAINS) SYNC_FIRST_STAGES="$(BANK_SYNC_FIRST_STAGES)" \
                SUPPLY_PIN_LAYER=$(BANK_SUPPLY_PIN_LAYER) SRAM=$(SRAM) RESET_TREE_FANOUT=$(BANK_RESET_TREE_FANOUT) \
                RESET_TREE_LEAF_BUFFER=$(BANK_RESET_TREE_LEAF_BUFFER) RESET_TREE_BUFFER=$(BANK_RESET_TREE_BUFFER)
BANK_ENV = DESIGN=l2t_bank RESULTS=$(BANK_DIR) FLOW_SDC=$(BANK_SDC) $(BANK_SETTINGS)

$(BANK_DIR)/logs:
	mkdir -p $@

# SYNTHESIS
$(BANK_DIR)/stamps/synth: FORCE
	$(call stamp,$(BANK_RTL) $(BANK_SDC_FILES) tools/synth.tcl tools/tools.mk $(SLOW_LIBS) $(SYNTH_LEFS),$(BANK_KEEP_MODULES) $(SYNTH_DONT_USE))

$(BANK_NETLIST): $(BANK_DIR)/stamps/synth | $(BANK_DIR)/logs
	mkdir -p $(BANK_DIR)/synth/reports
	DESIGN=l2t_bank RTL_FILES="$(BANK_RTL)" KEEP_MODULES="$(BANK_KEEP_MODULES)" SYNTH_LEFS="$(SYNTH_LEFS)" \
	SYNTH_SDC=$(BANK_SDC) SYNTH_NETLIST=$@.tmp SYNTH_STAGES=$(BANK_DIR)/synth/stages \
	SYNTH_REPORTS=$(BANK_DIR)/synth/reports DONT_USE_CELLS="$(SYNTH_DONT_USE)" \
	$(SYNTHESIZE) > $(BANK_DIR)/logs/synth.log 2>&1
	mv $@.tmp $@

.PHONY: bank-synth
bank-synth: $(BANK_NETLIST)

# FLOORPLAN
$(BANK_DIR)/stamps/floorplan: $(BANK_NETLIST) FORCE
	$(call stamp,$< flow/bank/floorplan.tcl flow/bank/pins.txt $(BANK_COMMON) $(BANK_SDC_FILES),$(BANK_SETTINGS))

$(BANK_DIR)/1_floorplan.odb: $(BANK_DIR)/stamps/floorplan | $(BANK_DIR)/logs
	$(BANK_ENV) FLOW_INPUT=$(BANK_NETLIST) FLOW_OUTPUT=$@ \
	$(call LAYOUT_STAGE,flow/bank/floorplan.tcl,$(BANK_DIR)/logs/1_floorplan.log) > /dev/null

# SCAN FLOPS
$(BANK_DIR)/stamps/scan_swap: $(BANK_DIR)/1_floorplan.odb FORCE
	$(call stamp,$< flow/bank/scan_swap.tcl $(BANK_COMMON) $(BANK_SDC_FILES),$(BANK_SETTINGS))

$(BANK_DIR)/2_scan_swap.odb: $(BANK_DIR)/stamps/scan_swap | $(BANK_DIR)/logs
	$(BANK_ENV) FLOW_INPUT=$(BANK_DIR)/1_floorplan.odb FLOW_OUTPUT=$@ \
	$(call LAYOUT_STAGE,flow/bank/scan_swap.tcl,$(BANK_DIR)/logs/2_scan_swap.log) > /dev/null

# POWER GRID
$(BANK_DIR)/stamps/pdn: $(BANK_DIR)/2_scan_swap.odb FORCE
	$(call stamp,$< flow/bank/pdn.tcl $(BANK_COMMON) $(BANK_SDC_FILES),$(BANK_SETTINGS))

$(BANK_DIR)/3_pdn.odb: $(BANK_DIR)/stamps/pdn | $(BANK_DIR)/logs
	$(BANK_ENV) FLOW_INPUT=$(BANK_DIR)/2_scan_swap.odb FLOW_OUTPUT=$@ \
	$(call LAYOUT_STAGE,flow/bank/pdn.tcl,$(BANK_DIR)/logs/3_pdn.log) > /dev/null

# GLOBAL PLACEMENT
$(BANK_DIR)/stamps/place: $(BANK_DIR)/3_pdn.odb FORCE
	$(call stamp,$< flow/bank/place.tcl $(BANK_COMMON) $(BANK_SDC_FILES),$(BANK_SETTINGS))

$(BANK_DIR)/4_place.odb: $(BANK_DIR)/stamps/place | $(BANK_DIR)/logs
	$(BANK_ENV) FLOW_INPUT=$(BANK_DIR)/3_pdn.odb FLOW_OUTPUT=$@ \
	$(call LAYOUT_STAGE,flow/bank/place.tcl,$(BANK_DIR)/logs/4_place.log) > /dev/null

# SPARE CELLS
# Placed and fixed after global placement, ahead of the scan chains and the
# clock tree, which take their flops.
BANK_SPARE_SETTINGS = SPARE_GRID="$(BANK_SPARE_GRID)" SPARE_MIX="$(BANK_SPARE_MIX)" \
                      SPARE_TIE_LOW=$(SPARE_TIE_LOW) SPARE_TIE_HIGH=$(SPARE_TIE_HIGH) SPARE_TIE_FANOUT=$(SPARE_TIE_FANOUT) SPARE_MIN_ROW=$(SPARE_MIN_ROW)

$(BANK_DIR)/stamps/spares: $(BANK_DIR)/4_place.odb FORCE
	$(call stamp,$< flow/bank/spares.tcl flow/common/spare_cells.tcl $(BANK_COMMON) $(BANK_SDC_FILES),$(BANK_SETTINGS) $(BANK_SPARE_SETTINGS))

$(BANK_DIR)/4_spares.odb: $(BANK_DIR)/stamps/spares | $(BANK_DIR)/logs
	$(BANK_ENV) $(BANK_SPARE_SETTINGS) FLOW_INPUT=$(BANK_DIR)/4_place.odb FLOW_OUTPUT=$@ \
	$(call LAYOUT_STAGE,flow/bank/spares.tcl,$(BANK_DIR)/logs/4_spares.log) > /dev/null

# SCAN CHAINS
$(BANK_DIR)/stamps/scan_stitch: $(BANK_DIR)/4_spares.odb FORCE
	$(call stamp,$< flow/bank/scan_stitch.tcl $(BANK_COMMON) $(BANK_SDC_FILES),$(BANK_SETTINGS))

$(BANK_DIR)/5_scan_stitch.odb: $(BANK_DIR)/stamps/scan_stitch | $(BANK_DIR)/logs
	$(BANK_ENV) FLOW_INPUT=$(BANK_DIR)/4_spares.odb FLOW_OUTPUT=$@ \
	$(call LAYOUT_STAGE,flow/bank/scan_stitch.tcl,$(BANK_DIR)/logs/5_scan_stitch.log) > /dev/null

# DETAILED PLACEMENT AND TIMING
BANK_COLUMN_SETTINGS = LANE_COLUMN_WIDTH=$(BANK_LANE_COLUMN_WIDTH) LANE_COLUMN_GAP=$(BANK_LANE_COLUMN_GAP) \
                       WRITE_DATA_REACH=$(BANK_WRITE_DATA_REACH) PORT_INPUT_BUFFER=$(BANK_PORT_INPUT_BUFFER)

$(BANK_DIR)/stamps/detail: $(BANK_DIR)/5_scan_stitch.odb FORCE
	$(call stamp,$< flow/bank/detail.tcl flow/bank/lane_columns.tcl flow/common/reset_trees.tcl flow/common/reset_tree_report.tcl $(BANK_COMMON) $(BANK_SDC_FILES),$(BANK_SETTINGS) $(BANK_COLUMN_SETTINGS))

$(BANK_DIR)/6_detail.odb: $(BANK_DIR)/stamps/detail | $(BANK_DIR)/logs
	$(BANK_ENV) $(BANK_COLUMN_SETTINGS) FLOW_INPUT=$(BANK_DIR)/5_scan_stitch.odb FLOW_OUTPUT=$@ \
	$(call LAYOUT_STAGE,flow/bank/detail.tcl,$(BANK_DIR)/logs/6_detail.log) > /dev/null

$(BANK_DIR)/6_detail.def $(BANK_DIR)/6_detail.v: $(BANK_DIR)/6_detail.odb

.PHONY: bank-floorplan bank-pdn bank-place bank-spares bank-stitch bank-detail
bank-floorplan: $(BANK_DIR)/1_floorplan.odb
bank-pdn: $(BANK_DIR)/3_pdn.odb
bank-place: $(BANK_DIR)/6_detail.odb
bank-spares: $(BANK_DIR)/4_spares.odb
bank-stitch: $(BANK_DIR)/5_scan_stitch.odb
bank-detail: $(BANK_DIR)/6_detail.odb

# PICTURE
$(BANK_DIR)/l2t_bank_placed.png: $(BANK_DIR)/6_detail.def flow/common/render.tcl | $(BANK_DIR)/logs
	DEF=$< IMAGE=$@ LEFS="$(TECH_LEF) $(CELL_LEFS)" \
	$(RENDER) flow/common/render.tcl > $(BANK_DIR)/logs/render.log 2>&1

.PHONY: bank-image
bank-image: $(BANK_DIR)/l2t_bank_placed.png

# FLOORPLAN AND SCAN TARGETS
BANK_CHECK_FLOORPLAN = $(PYTHON) scripts/check_floorplan.py --lef $(TECH_LEF) $(CELL_LEFS) \
    --macro $(SRAM) --site CoreSite --width $(BANK_WIDTH) --height $(BANK_HEIGHT) --halo $(BANK_SRAM_HALO) \
    --utilization $(BANK_UTILIZATION_TARGET) --tolerance $(BANK_UTILIZATION_TOLERANCE) \
    --signal-layers $(BANK_SIGNAL_LAYERS) --grid-layers $(BANK_GRID_LAYERS) --supply-pin-layer $(BANK_SUPPLY_PIN_LAYER) \
    --chains $(BANK_SCAN_CHAINS) --chain-spread $(BANK_SCAN_LENGTH_SPREAD) \
    --sync-first-stages '$(BANK_SYNC_FIRST_STAGES)' --pins flow/bank/pins.txt

.PHONY: bank-check-floorplan
bank-check-floorplan: $(BANK_DIR)/6_detail.odb
	$(BANK_CHECK_FLOORPLAN) --def $(BANK_DIR)/6_detail.def > $(BANK_DIR)/reports/check_floorplan.rpt || { cat $(BANK_DIR)/reports/check_floorplan.rpt; exit 1; }
	cat $(BANK_DIR)/reports/check_floorplan.rpt

# LANE SPACING
# The three copies of every sequential cell of a lane (register flip-flops,
# reset synchronizer stages and clock gates, as the cells' Liberty tells them)
# must lie apart, so that one particle cannot upset two of them.
BANK_CHECK_LANE_SPACING = $(PYTHON) scripts/check_lane_spacing.py --lef $(TECH_LEF) $(CELL_LEFS) \
    --liberty $(filter-out $(KIT)/sg13g2_sram/%,$(SLOW_LIBS)) --min-spacing $(BANK_LANE_MIN_SPACING)

.PHONY: bank-check-lane-spacing bank-check-lane-spacing-final
bank-check-lane-spacing: $(BANK_DIR)/6_detail.odb
	$(BANK_CHECK_LANE_SPACING) --def $(BANK_DIR)/6_detail.def | tee $(BANK_DIR)/reports/lane_spacing.rpt

bank-check-lane-spacing-final: $(BANK_DIR)/final/l2t_bank.gds
	$(BANK_CHECK_LANE_SPACING) --def $(BANK_DIR)/final/l2t_bank.def | tee $(BANK_DIR)/reports/lane_spacing_final.rpt

# EQUIVALENCE
# The stitched netlist is proved against the RTL with scan_en held low and
# without the scan outputs, which the RTL ties low.
BANK_SCAN_OUTPUTS := scan_out
BANK_SCAN_CONSTANTS := scan_en
$(BANK_DIR)/stamps/equivalence: $(BANK_DIR)/6_detail.odb FORCE
	$(call stamp,$(BANK_DIR)/6_detail.v $(BANK_RTL) $(SLOW_LIBS) tools/tools.mk tools/equivalence.sh,$(BANK_SCAN_OUTPUTS) $(BANK_SCAN_CONSTANTS))

$(BANK_DIR)/equivalence/pass: $(BANK_DIR)/stamps/equivalence | $(BANK_DIR)/logs
	rm -f $@
	$(EQUIVALENCE) l2t_bank $(BANK_DIR)/6_detail.v $(BANK_DIR)/equivalence "$(BANK_RTL)" \
	    "$(BANK_SCAN_OUTPUTS)" "$(BANK_SCAN_CONSTANTS)" $(BANK_DIR)/synth/stages > $(BANK_DIR)/logs/equivalence.log 2>&1
	touch $@

.PHONY: bank-equivalence
bank-equivalence: $(BANK_DIR)/equivalence/pass

# MODES
# Each mode's constraints are read on the placed bank, checked for gaps and
# timed at the slow corner.
BANK_MODES := func scan_shift
BANK_MODE_REPORTS := $(foreach mode,$(BANK_MODES),$(BANK_DIR)/reports/$(mode)_summary.rpt)

.PRECIOUS: $(BANK_DIR)/stamps/mode_%
$(BANK_DIR)/stamps/mode_%: $(BANK_DIR)/6_detail.odb FORCE
	$(call stamp,$< flow/common/report_mode.tcl $(BANK_COMMON) $(BANK_SDC_FILES),$(BANK_SETTINGS))

$(BANK_DIR)/reports/%_summary.rpt: $(BANK_DIR)/stamps/mode_% | $(BANK_DIR)/logs
	$(BANK_ENV) FLOW_SDC=constraints/l2t_bank.$*.sdc MODE=$* FLOW_INPUT=$(BANK_DIR)/6_detail.odb \
	$(call LAYOUT_STAGE,flow/common/report_mode.tcl,$(BANK_DIR)/logs/mode_$*.log) > /dev/null

.PHONY: bank-modes
bank-modes: $(BANK_MODE_REPORTS)

# VIEWS FOR THE TOP
$(BANK_DIR)/stamps/abstract: $(BANK_DIR)/6_detail.odb FORCE
	$(call stamp,$< flow/bank/abstract.tcl $(BANK_COMMON) $(BANK_SDC_FILES),$(BANK_SETTINGS))

$(BANK_DIR)/l2t_bank.lef: $(BANK_DIR)/stamps/abstract | $(BANK_DIR)/logs
	$(BANK_ENV) FLOW_INPUT=$(BANK_DIR)/6_detail.odb \
	$(call LAYOUT_STAGE,flow/bank/abstract.tcl,$(BANK_DIR)/logs/abstract.log) > /dev/null

$(BANK_DIR)/l2t_bank_slow.lib: $(BANK_DIR)/l2t_bank.lef

.PHONY: bank-abstract
bank-abstract: $(BANK_DIR)/l2t_bank.lef

# EARLY SIGN-OFF
# Constraints and taps of the placed bank, in every mode, before routing.
.PHONY: bank-early
bank-early: $(BANK_DIR)/6_detail.odb
	$(SIGNOFF) run $(BANK_CONFIG) --early $(BANK_DIR)/6_detail.def | tee $(BANK_DIR)/logs/early.log

# CLOCK TREE, ROUTING AND REPAIR
# These stages read the slow and fast corners together, so that repair
# holds setup at the slow corner and hold at both.
BANK_LAYOUT_COMMON := $(BANK_COMMON) flow/common/report_stage.tcl flow/common/reset_tree_report.tcl flow/common/decap_cells.tcl $(FAST_LIBS)
BANK_REPAIR_SETTINGS = LIBRARY_CORNERS="slow fast" SETUP_MARGIN=$(BANK_SETUP_MARGIN) HOLD_MARGIN=$(BANK_HOLD_MARGIN)
BANK_CTS_SETTINGS = CTS_CLUSTER_SIZE=$(BANK_CTS_CLUSTER_SIZE) CTS_CLUSTER_DIAMETER=$(BANK_CTS_CLUSTER_DIAMETER) \
                    CTS_TOOL_OPTIONS="$(call CTS_SKEW_BOUND,$(BANK_CTS_MAX_SKEW))" \
                    SRAM_READ_CLOCK_PIN=$(BANK_SRAM_READ_CLOCK_PIN) SRAM_CLOCK_ADVANCE=$(BANK_SRAM_CLOCK_ADVANCE) \
                    SRAM_CLOCK_BUFFER=$(BANK_SRAM_CLOCK_BUFFER) SRAM_CLOCK_BUFFER_DELAY=$(BANK_SRAM_CLOCK_BUFFER_DELAY)
BANK_ROUTE_SETTINGS = ROUTE_ADJUSTMENTS="$(BANK_ROUTE_ADJUSTMENTS)" ROUTE_ITERATIONS=$(BANK_ROUTE_ITERATIONS) \
                      DIODE_CELL=$(BANK_DIODE_CELL) ANTENNA_MARGIN=$(BANK_ANTENNA_MARGIN) FILL_CELLS="$(BANK_FILL_CELLS)" \
                      DECAP_CELLS="$(BANK_DECAP_CELLS)" GAP_FILL_CELLS="$(BANK_GAP_FILL_CELLS)"

$(BANK_DIR)/stamps/cts: $(BANK_DIR)/6_detail.odb FORCE
	$(call stamp,$< flow/bank/cts.tcl flow/bank/sram_clocks.tcl $(BANK_LAYOUT_COMMON) $(BANK_SDC_FILES),$(BANK_SETTINGS) $(BANK_REPAIR_SETTINGS) $(BANK_CTS_SETTINGS))

$(BANK_DIR)/7_cts.odb: $(BANK_DIR)/stamps/cts | $(BANK_DIR)/logs
	$(BANK_ENV) $(BANK_REPAIR_SETTINGS) $(BANK_CTS_SETTINGS) FLOW_INPUT=$(BANK_DIR)/6_detail.odb FLOW_OUTPUT=$@ \
	$(call LAYOUT_STAGE,flow/bank/cts.tcl,$(BANK_DIR)/logs/7_cts.log) > /dev/null

# GLOBAL ROUTE
$(BANK_DIR)/stamps/groute: $(BANK_DIR)/7_cts.odb FORCE
	$(call stamp,$< flow/bank/groute.tcl $(BANK_LAYOUT_COMMON) $(BANK_SDC_FILES),$(BANK_SETTINGS) $(BANK_REPAIR_SETTINGS) $(BANK_ROUTE_SETTINGS))

$(BANK_DIR)/8_groute.odb: $(BANK_DIR)/stamps/groute | $(BANK_DIR)/logs
	$(BANK_ENV) $(BANK_REPAIR_SETTINGS) $(BANK_ROUTE_SETTINGS) FLOW_INPUT=$(BANK_DIR)/7_cts.odb FLOW_OUTPUT=$@ \
	$(call LAYOUT_STAGE,flow/bank/groute.tcl,$(BANK_DIR)/logs/8_groute.log) > /dev/null

# DETAILED ROUTE
$(BANK_DIR)/stamps/droute: $(BANK_DIR)/8_groute.odb FORCE
	$(call stamp,$< flow/bank/droute.tcl $(BANK_LAYOUT_COMMON) $(BANK_SDC_FILES),$(BANK_SETTINGS) $(BANK_REPAIR_SETTINGS) $(BANK_ROUTE_SETTINGS))

$(BANK_DIR)/9_droute.odb: $(BANK_DIR)/stamps/droute | $(BANK_DIR)/logs
	$(BANK_ENV) $(BANK_REPAIR_SETTINGS) $(BANK_ROUTE_SETTINGS) FLOW_INPUT=$(BANK_DIR)/8_groute.odb FLOW_OUTPUT=$@ \
	$(call LAYOUT_STAGE,flow/bank/droute.tcl,$(BANK_DIR)/logs/9_droute.log) > /dev/null

$(BANK_DIR)/9_droute.def $(BANK_DIR)/9_droute.v: $(BANK_DIR)/9_droute.odb

.PHONY: bank-cts bank-groute bank-route
bank-cts: $(BANK_DIR)/7_cts.odb
bank-groute: $(BANK_DIR)/8_groute.odb
bank-route: $(BANK_DIR)/9_droute.odb

# ECO
# The ECO script works on the routed database. It runs only when
# BANK_ECO is set, and the final stage then takes its database.
BANK_ROUTED := $(BANK_DIR)/9_droute.odb
ifneq ($(BANK_ECO),)
BANK_ROUTED := $(BANK_DIR)/10_eco.odb

$(BANK_DIR)/stamps/eco: $(BANK_DIR)/9_droute.odb FORCE
	$(call stamp,$< flow/bank/eco.tcl $(BANK_LAYOUT_COMMON) $(BANK_SDC_FILES),$(BANK_SETTINGS) $(BANK_REPAIR_SETTINGS) $(BANK_ROUTE_SETTINGS) $(BANK_ECO))

$(BANK_DIR)/10_eco.odb: $(BANK_DIR)/stamps/eco | $(BANK_DIR)/logs
	$(BANK_ENV) $(BANK_REPAIR_SETTINGS) $(BANK_ROUTE_SETTINGS) ECO="$(BANK_ECO)" FLOW_INPUT=$(BANK_DIR)/9_droute.odb FLOW_OUTPUT=$@ \
	$(call LAYOUT_STAGE,flow/bank/eco.tcl,$(BANK_DIR)/logs/10_eco.log) > /dev/null
endif

.PHONY: bank-eco
bank-eco: $(BANK_ROUTED)

# FINAL DATABASE AND GDS
BANK_FINAL := $(BANK_DIR)/final/l2t_bank
$(BANK_DIR)/stamps/final: $(BANK_ROUTED) FORCE
	$(call stamp,$< flow/bank/final.tcl $(BANK_LAYOUT_COMMON) $(BANK_SDC_FILES),$(BANK_SETTINGS) $(BANK_REPAIR_SETTINGS))

$(BANK_FINAL).odb: $(BANK_DIR)/stamps/final | $(BANK_DIR)/logs
	mkdir -p $(BANK_DIR)/final
	$(BANK_ENV) $(BANK_REPAIR_SETTINGS) FLOW_INPUT=$(BANK_ROUTED) FLOW_OUTPUT=$@ \
	$(call LAYOUT_STAGE,flow/bank/final.tcl,$(BANK_DIR)/logs/final.log) > /dev/null

$(BANK_FINAL).def $(BANK_FINAL).v: $(BANK_FINAL).odb

# The stream takes every cell's drawn layout from the kit's GDS.
$(BANK_FINAL).gds: $(BANK_FINAL).def flow/common/write_gds.py $(CELL_GDS) | $(BANK_DIR)/logs
	GDS_DEF=$< GDS_OUTPUT=$(BANK_DIR)/final/partial.gds CELL_GDS="$(CELL_GDS)" GDS_LAYER_MAP=$(PLATFORM)/sg13g2.map \
	$(PYTHON) flow/common/write_gds.py > $(BANK_DIR)/logs/gds.log 2>&1
	mv $(BANK_DIR)/final/partial.gds $@

.PHONY: bank-final
bank-final: $(BANK_FINAL).gds

# HAND-OFF VIEWS
# Each corner's timing view and SPEF come from a session with that corner
# alone. The slow session also writes the abstract and the netlist.
BANK_VIEWS := $(BANK_DIR)/views
BANK_VIEW_CORNERS := slow typ fast

.PRECIOUS: $(BANK_DIR)/stamps/view_%
$(BANK_DIR)/stamps/view_%: $(BANK_FINAL).odb FORCE
	$(call stamp,$< flow/bank/views.tcl flow/common/timing_view.tcl $(BANK_LAYOUT_COMMON) $(TYP_LIBS) $(BANK_SDC_FILES),$(BANK_SETTINGS))

$(BANK_VIEWS)/l2t_bank_%.lib: $(BANK_DIR)/stamps/view_% | $(BANK_DIR)/logs
	mkdir -p $(BANK_VIEWS)
	$(BANK_ENV) LIBRARY_CORNERS=$* VIEWS=$(BANK_VIEWS) FLOW_INPUT=$(BANK_FINAL).odb \
	$(call LAYOUT_STAGE,flow/bank/views.tcl,$(BANK_DIR)/logs/views_$*.log) > /dev/null

$(BANK_VIEWS)/l2t_bank.lef $(BANK_VIEWS)/l2t_bank.v: $(BANK_VIEWS)/l2t_bank_slow.lib

.PHONY: bank-views
bank-views: $(foreach corner,$(BANK_VIEW_CORNERS),$(BANK_VIEWS)/l2t_bank_$(corner).lib) $(BANK_VIEWS)/l2t_bank.lef

# The views against the layout: each corner's view in a one-instance wrapper
# and the layout flat with sign-off's parasitics, with the same clock, zero
# port delays and the functional case analysis, compared port by port. The
# comparison fails where a view breaks the derate convention of
# flow/common/timing_view.tcl, or where a port differs by more than the limit.
# The view session's extraction differs from sign-off's by up to about 50 ps
# on these ports at slow. A derate applied twice or left out moves the median
# port by 0.10 to 0.23 ns there.
VIEW_COMPARE_LIMIT := 0.1
BANK_VIEW_COMPARE := $(BUILD)/view_compare/l2t_bank
BANK_SIGNOFF_DIR := $(SIGNOFF_RUNS)/l2t_bank$(GRADE_SUFFIX)
BANK_COMPARE_SPEF_slow := slow_1p08V_125C
BANK_COMPARE_SPEF_typ := typ_1p20V_25C
BANK_COMPARE_SPEF_fast := fast_1p32V_m40C
BANK_COMPARE_LIBS_slow = $(SLOW_LIBS)
BANK_COMPARE_LIBS_typ = $(TYP_LIBS)
BANK_COMPARE_LIBS_fast = $(FAST_LIBS)
BANK_COMPARE_HELD := test_mode scan_en

.PHONY: bank-view-compare
bank-view-compare: $(foreach corner,$(BANK_VIEW_CORNERS),$(BANK_VIEWS)/l2t_bank_$(corner).lib) $(BANK_FINAL).v
	mkdir -p $(BANK_VIEW_COMPARE)
	$(PYTHON) scripts/view_wrapper.py $(BANK_VIEWS)/l2t_bank.v --module l2t_bank --output $(BANK_VIEW_COMPARE)/l2t_bank_wrapper.v
	rm -f $(BANK_VIEW_COMPARE)/summary.txt $(BANK_VIEW_COMPARE)/failed
	$(foreach corner,$(BANK_VIEW_CORNERS), \
	    COMPARE_HELD="$(BANK_COMPARE_HELD)" COMPARE_UNTIMED= \
	    COMPARE_STEP=view COMPARE_OUTPUT=$(BANK_VIEW_COMPARE)/view_$(corner).txt \
	    COMPARE_LEFS=$(BANK_VIEWS)/l2t_bank.lef COMPARE_LIBS=$(BANK_VIEWS)/l2t_bank_$(corner).lib \
	    COMPARE_NETLIST=$(BANK_VIEW_COMPARE)/l2t_bank_wrapper.v COMPARE_TOP=l2t_bank_wrapper \
	    $(call LAYOUT_STAGE,scripts/compare_views.tcl,$(BANK_VIEW_COMPARE)/view_$(corner).log) > /dev/null && \
	    COMPARE_HELD="$(BANK_COMPARE_HELD)" COMPARE_UNTIMED= \
	    COMPARE_STEP=layout COMPARE_OUTPUT=$(BANK_VIEW_COMPARE)/layout_$(corner).txt \
	    COMPARE_LEFS="$(CELL_LEFS)" COMPARE_LIBS="$(BANK_COMPARE_LIBS_$(corner))" COMPARE_NETLIST=$(BANK_FINAL).v \
	    COMPARE_TOP=l2t_bank COMPARE_SPEF=$(BANK_SIGNOFF_DIR)/parasitics/$(BANK_COMPARE_SPEF_$(corner)).spef \
	    $(call LAYOUT_STAGE,scripts/compare_views.tcl,$(BANK_VIEW_COMPARE)/layout_$(corner).log) > /dev/null && \
	    { $(PYTHON) scripts/compare_views.py $(BANK_VIEW_COMPARE)/view_$(corner).txt $(BANK_VIEW_COMPARE)/layout_$(corner).txt \
	        --label $(corner) --limit $(VIEW_COMPARE_LIMIT) >> $(BANK_VIEW_COMPARE)/summary.txt || touch $(BANK_VIEW_COMPARE)/failed; } &&) true
	cat $(BANK_VIEW_COMPARE)/summary.txt
	test ! -e $(BANK_VIEW_COMPARE)/failed

# SIGN-OFF
# The whole run of the bank's configuration, on the final DEF and GDS. The
# bench of the 133 MHz configuration reads the top's patched RTL.
.PHONY: bank-signoff
bank-signoff: $(BANK_NETLIST) $(BANK_FINAL).gds $(ECO_RTL_DIR)/patched
	$(SIGNOFF) run $(BANK_CONFIG) -j $(THREADS) $(SIGNOFF_FLAGS) 2>&1 | tee $(BANK_DIR)/logs/signoff$(GRADE_SUFFIX).log
