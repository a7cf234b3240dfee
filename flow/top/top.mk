include flow/top/settings.mk

# INPUTS
TOP_DIR ?= $(LAYOUT_BUILD)/l2t_top
TOP_RTL := rtl/l2t_pkg.sv rtl/l2t_clock_gate.sv rtl/l2t_clock_mux.sv rtl/l2t_reset_sync.sv rtl/l2t_sync.sv \
           rtl/l2t_keep_buffer.sv rtl/l2t_scan_out_gate.sv rtl/l2t_arbiter.sv rtl/l2t_clamp.sv rtl/l2t_bank_guard.sv rtl/l2t_config.sv \
           rtl/l2t_core_port.sv rtl/l2t_dcmd_port.sv rtl/l2t_power_seq.sv rtl/l2t_result_fifo.sv rtl/l2t_snoop_unit.sv rtl/l2t_walker.sv rtl/l2t_top.sv
TOP_SOURCES = $(TOP_RTL)
TOP_MODES := func func_iso scan_shift
TOP_SDC := constraints/l2t_top.func.sdc
TOP_FLOW_SDC := constraints/l2t_top.flow.sdc
TOP_SDC_FILES := constraints/l2t_top.common.sdc constraints/l2t_top.func.sdc constraints/l2t_top.func_iso.sdc \
                 constraints/l2t_top.scan_shift.sdc constraints/l2t_top.flow.sdc
TOP_NETLIST ?= $(TOP_DIR)/synth/l2t_top.v
TOP_COMMON := flow/common/read_libraries.tcl flow/common/load_stage.tcl flow/common/save_stage.tcl flow/common/checks.tcl flow/common/via_resistance.tcl flow/common/corner_spef.tcl \
              flow/common/reset_tree_report.tcl flow/top/settings.mk

# The bank is a hard macro here: synthesis and layout read its abstract and
# its timing views from the bank's own flow, one view a corner. The views are
# hashed into the stamps but are no prerequisites, so that a top target never
# rebuilds the bank; make the bank first.
TOP_BANK_VIEWS ?= $(BANK_DIR)/views
TOP_BANK_LEF ?= $(TOP_BANK_VIEWS)/l2t_bank.lef
TOP_BANK_LIB ?= $(TOP_BANK_VIEWS)/l2t_bank_slow.lib
TOP_BANK_TYP_LIB ?= $(TOP_BANK_VIEWS)/l2t_bank_typ.lib
TOP_BANK_FAST_LIB ?= $(TOP_BANK_VIEWS)/l2t_bank_fast.lib
TOP_BANK_GDS ?= $(BANK_DIR)/final/l2t_bank.gds
TOP_BANK_LATENCY ?= $(BANK_DIR)/reports/final_clock_latency.rpt

# Liberty of the other corners, for hold repair and the hand-off views
TOP_TYP_LIBS := $(KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib $(KIT)/sg13g2_sram/lib/$(SRAM)_typ_1p20V_25C.lib
TOP_FAST_LIBS := $(KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib $(KIT)/sg13g2_sram/lib/$(SRAM)_fast_1p32V_m55C.lib

TOP_SETTINGS = TOP_DIE_WIDTH=$(TOP_DIE_WIDTH) TOP_DIE_HEIGHT=$(TOP_DIE_HEIGHT) TOP_CORE_MARGIN=$(TOP_CORE_MARGIN) \
               TOP_BANK_X=$(TOP_BANK_X) TOP_BANK_Y=$(TOP_BANK_Y) TOP_BANK_CHANNEL=$(TOP_BANK_CHANNEL) \
               SIGNAL_LAYERS=$(TOP_SIGNAL_LAYERS) TOP_PIN_LAYERS="$(TOP_PIN_LAYERS)" \
               TOP_CORE_PORT_ROWS=$(TOP_CORE_PORT_ROWS) TOP_BANK_BAND_ROWS=$(TOP_BANK_BAND_ROWS) \
               TOP_TAP_FRACTIONS="$(TOP_TAP_FRACTIONS)" TOP_VSS_TAP_OFFSET=$(TOP_VSS_TAP_OFFSET) \
               TOP_STRAP_PITCH=$(TOP_STRAP_PITCH) TOP_STRAP_OFFSET=$(TOP_STRAP_OFFSET) \
               TOP_PLACE_DENSITY=$(TOP_PLACE_DENSITY) TOP_SCAN_FIRST_BIT=$(TOP_SCAN_FIRST_BIT) \
               TOP_SCAN_CHAINS=$(TOP_SCAN_CHAINS) TOP_PORT_BUFFER=$(TOP_PORT_BUFFER) \
               TOP_CORE_PINS="$(TOP_CORE_PINS)" TOP_COMMAND_PINS="$(TOP_COMMAND_PINS)" TOP_SNOOP_PINS="$(TOP_SNOOP_PINS)" \
               TOP_CONTROL_PINS="$(TOP_CONTROL_PINS)" TOP_SCAN_PINS="$(TOP_SCAN_PINS)" \
               TOP_SNOOP_PIN_WINDOW="$(TOP_SNOOP_PIN_WINDOW)" TOP_CONTROL_PIN_WINDOW="$(TOP_CONTROL_PIN_WINDOW)" \
               TOP_SCAN_PIN_WINDOW="$(TOP_SCAN_PIN_WINDOW)" TOP_CORE_PIN_SPAN=$(TOP_CORE_PIN_SPAN) \
               TOP_COMMAND_PIN_SPAN=$(TOP_COMMAND_PIN_SPAN) TOP_CORE_PIN_PITCH=$(TOP_CORE_PIN_PITCH) \
               TOP_COMMAND_PIN_PITCH=$(TOP_COMMAND_PIN_PITCH) TOP_WEST_PIN_PITCH=$(TOP_WEST_PIN_PITCH) \
               TOP_PIN_SIZE="$(TOP_PIN_SIZE)" \
               SYNC_FIRST_STAGES="$(TOP_SYNC_FIRST_STAGES)" RESET_TREE_FANOUT=$(TOP_RESET_TREE_FANOUT) \
               RESET_TREE_LEAF_BUFFER=$(TOP_RESET_TREE_LEAF_BUFFER) RESET_TREE_BUFFER=$(TOP_RESET_TREE_BUFFER) \
               TOP_SET_LINE_BUFFER=$(TOP_SET_LINE_BUFFER) TOP_SET_LINE_SEGMENT=$(TOP_SET_LINE_SEGMENT)
TOP_ENV = DESIGN=l2t_top RESULTS=$(TOP_DIR) FLOW_SDC=$(TOP_FLOW_SDC) $(TOP_SETTINGS) \
          CELL_LEFS="$(CELL_LEFS) $(TOP_BANK_LEF)" SLOW_LIBS="$(SLOW_LIBS) $(TOP_BANK_LIB)" \
          TYP_LIBS="$(TOP_TYP_LIBS) $(TOP_BANK_TYP_LIB)" FAST_LIBS="$(TOP_FAST_LIBS) $(TOP_BANK_FAST_LIB)" \
          TOP_BANK_SLOW_LIB=$(TOP_BANK_LIB) TOP_BANK_TYP_LIB=$(TOP_BANK_TYP_LIB) TOP_BANK_FAST_LIB=$(TOP_BANK_FAST_LIB) \
          TOP_BANK_LATENCY=$(TOP_BANK_LATENCY)

# SYNTHESIS
# The bank is a cell of its timing view, so its RTL is not read.
$(TOP_DIR)/stamps/synth: FORCE
	$(call stamp,$(TOP_SOURCES) $(TOP_SDC_FILES) $(TOP_BANK_LIB) $(TOP_BANK_LEF) tools/synth.tcl tools/tools.mk $(SLOW_LIBS),$(SYNTH_DONT_USE))

$(TOP_DIR)/synth/l2t_top.v: $(TOP_DIR)/stamps/synth
	mkdir -p $(TOP_DIR)/synth/reports $(TOP_DIR)/logs
	DESIGN=l2t_top RTL_FILES="$(TOP_SOURCES)" KEEP_MODULES="" \
	SLOW_LIBS="$(SLOW_LIBS) $(TOP_BANK_LIB)" SYNTH_LEFS="$(SYNTH_LEFS) $(TOP_BANK_LEF)" \
	SYNTH_SDC=$(TOP_SDC) SYNTH_NETLIST=$@.tmp SYNTH_STAGES=$(TOP_DIR)/synth/stages \
	SYNTH_REPORTS=$(TOP_DIR)/synth/reports DONT_USE_CELLS="$(SYNTH_DONT_USE)" \
	$(SYNTHESIZE) > $(TOP_DIR)/logs/synth.log 2>&1
	mv $@.tmp $@

.PHONY: top-synth
top-synth: $(TOP_NETLIST)

# FLOORPLAN
$(TOP_DIR)/stamps/floorplan: $(TOP_NETLIST) FORCE
	$(call stamp,$(TOP_NETLIST) $(TOP_BANK_LEF) flow/top/floorplan.tcl flow/top/pins.tcl $(TOP_COMMON) $(TOP_SDC_FILES),$(TOP_SETTINGS))

$(TOP_DIR)/1_floorplan.odb: $(TOP_DIR)/stamps/floorplan
	mkdir -p $(TOP_DIR)/logs $(TOP_DIR)/reports
	$(TOP_ENV) FLOW_INPUT=$(TOP_NETLIST) FLOW_OUTPUT=$@ \
	$(call LAYOUT_STAGE,flow/top/floorplan.tcl,$(TOP_DIR)/logs/1_floorplan.log) > /dev/null

$(TOP_DIR)/1_floorplan.def: $(TOP_DIR)/1_floorplan.odb

# PIN PLAN
# The placed pins against the specification's pin table, on the floorplan's
# DEF here and on the final DEF after the final stage. The self-test moves
# one core pin by one pitch onto its neighbour's spot, which only the check
# of the bit order can see.
TOP_PIN_PLAN := flow/top/pin_plan.txt
TOP_CHECK_PINS = $(PYTHON) scripts/check_top_pins.py --plan $(TOP_PIN_PLAN)
TOP_PIN_CASES := $(BUILD)/check_pins_selftest
TOP_MOVED_PIN := core2_req_data[7]

define check_top_pins
	$(TOP_CHECK_PINS) --def $(1) > $(2) || { cat $(2); exit 1; }
	cat $(2)
endef

.PHONY: top-check-pins top-check-pins-selftest
top-check-pins: $(TOP_DIR)/1_floorplan.def
	$(call check_top_pins,$<,$(TOP_DIR)/reports/check_pins.rpt)

top-check-pins-selftest: $(TOP_DIR)/1_floorplan.def
	mkdir -p $(TOP_PIN_CASES)
	$(PYTHON) scripts/make_pin_case.py $< $(TOP_PIN_CASES)/moved_pin.def --pin '$(TOP_MOVED_PIN)' --shift-x $(TOP_CORE_PIN_PITCH)
	test "$$(diff $< $(TOP_PIN_CASES)/moved_pin.def | grep -c '^[<>]')" = 2
	$(TOP_CHECK_PINS) --def $< > $(TOP_PIN_CASES)/good.log
	if $(TOP_CHECK_PINS) --def $(TOP_PIN_CASES)/moved_pin.def > $(TOP_PIN_CASES)/moved.log; then \
	    echo "check_top_pins passed a moved pin"; exit 1; fi
	grep '^FAIL' $(TOP_PIN_CASES)/moved.log
	test "$$(grep -c '^FAIL' $(TOP_PIN_CASES)/moved.log)" = 1
	grep '^FAIL core2: 1 of 63 ' $(TOP_PIN_CASES)/moved.log | grep -qF '$(TOP_MOVED_PIN) at x '
	echo "check_top_pins self-test: the floorplan's pins pass, $(TOP_MOVED_PIN) moved by one pitch fails"

# SCAN FLOPS
$(TOP_DIR)/stamps/scan_swap: $(TOP_DIR)/1_floorplan.odb FORCE
	$(call stamp,$< flow/top/scan_swap.tcl $(TOP_COMMON),$(TOP_SETTINGS))

$(TOP_DIR)/2_scan_swap.odb: $(TOP_DIR)/stamps/scan_swap
	$(TOP_ENV) FLOW_INPUT=$(TOP_DIR)/1_floorplan.odb FLOW_OUTPUT=$@ \
	$(call LAYOUT_STAGE,flow/top/scan_swap.tcl,$(TOP_DIR)/logs/2_scan_swap.log) > /dev/null

# POWER GRID
$(TOP_DIR)/stamps/pdn: $(TOP_DIR)/2_scan_swap.odb FORCE
	$(call stamp,$< flow/top/pdn.tcl $(TOP_COMMON),$(TOP_SETTINGS))

$(TOP_DIR)/3_pdn.odb: $(TOP_DIR)/stamps/pdn
	$(TOP_ENV) FLOW_INPUT=$(TOP_DIR)/2_scan_swap.odb FLOW_OUTPUT=$@ \
	$(call LAYOUT_STAGE,flow/top/pdn.tcl,$(TOP_DIR)/logs/3_pdn.log) > /dev/null


# GLOBAL PLACEMENT
$(TOP_DIR)/stamps/place: $(TOP_DIR)/3_pdn.odb FORCE
	$(call stamp,$< flow/top/place.tcl $(TOP_COMMON) $(TOP_SDC_FILES),$(TOP_SETTINGS))

$(TOP_DIR)/4_place.odb: $(TOP_DIR)/stamps/place
	$(TOP_ENV) FLOW_INPUT=$(TOP_DIR)/3_pdn.odb FLOW_OUTPUT=$@ \
	$(call LAYOUT_STAGE,flow/top/place.tcl,$(TOP_DIR)/logs/4_place.log) > /dev/null

# SPARE CELLS
# Placed and fixed after global placement, ahead of the scan chains and the
# clock tree, which take their flops.
TOP_SPARE_SETTINGS = SPARE_MIX="$(TOP_SPARE_MIX)" GUARD_SPARE_OFFSETS="$(TOP_GUARD_SPARE_OFFSETS)" SPARE_TIE_LOW=$(SPARE_TIE_LOW) SPARE_TIE_HIGH=$(SPARE_TIE_HIGH) \
                     SPARE_TIE_FANOUT=$(SPARE_TIE_FANOUT) SPARE_MIN_ROW=$(SPARE_MIN_ROW)

$(TOP_DIR)/stamps/spares: $(TOP_DIR)/4_place.odb FORCE
	$(call stamp,$< flow/top/spares.tcl flow/common/spare_cells.tcl $(TOP_COMMON),$(TOP_SETTINGS) $(TOP_SPARE_SETTINGS))

$(TOP_DIR)/4_spares.odb: $(TOP_DIR)/stamps/spares
	$(TOP_ENV) $(TOP_SPARE_SETTINGS) FLOW_INPUT=$(TOP_DIR)/4_place.odb FLOW_OUTPUT=$@ \
	$(call LAYOUT_STAGE,flow/top/spares.tcl,$(TOP_DIR)/logs/4_spares.log) > /dev/null

# SCAN CHAINS
$(TOP_DIR)/stamps/scan_stitch: $(TOP_DIR)/4_spares.odb FORCE
	$(call stamp,$< flow/top/scan_stitch.tcl $(TOP_COMMON),$(TOP_SETTINGS))

$(TOP_DIR)/5_scan_stitch.odb: $(TOP_DIR)/stamps/scan_stitch
	$(TOP_ENV) FLOW_INPUT=$(TOP_DIR)/4_spares.odb FLOW_OUTPUT=$@ \
	$(call LAYOUT_STAGE,flow/top/scan_stitch.tcl,$(TOP_DIR)/logs/5_scan_stitch.log) > /dev/null

# REPAIR, DETAILED PLACEMENT AND TIMING
$(TOP_DIR)/stamps/detail: $(TOP_DIR)/5_scan_stitch.odb FORCE
	$(call stamp,$< flow/top/detail.tcl flow/common/reset_trees.tcl $(TOP_COMMON) $(TOP_SDC_FILES),$(TOP_SETTINGS))

$(TOP_DIR)/6_detail.odb: $(TOP_DIR)/stamps/detail
	$(TOP_ENV) FLOW_INPUT=$(TOP_DIR)/5_scan_stitch.odb FLOW_OUTPUT=$@ \
	$(call LAYOUT_STAGE,flow/top/detail.tcl,$(TOP_DIR)/logs/6_detail.log) > /dev/null

$(TOP_DIR)/6_detail.def $(TOP_DIR)/6_detail.v: $(TOP_DIR)/6_detail.odb

.PHONY: top-floorplan top-pdn top-place top-spares top-stitch top-detail
top-floorplan: $(TOP_DIR)/1_floorplan.odb
top-pdn: $(TOP_DIR)/3_pdn.odb
top-place: $(TOP_DIR)/6_detail.odb
top-spares: $(TOP_DIR)/4_spares.odb
top-stitch: $(TOP_DIR)/5_scan_stitch.odb
top-detail: $(TOP_DIR)/6_detail.odb

# CLOCK TREE
# Built, repaired and placed with the slow and fast corners loaded together.
TOP_CTS_SETTINGS = LIBRARY_CORNERS="slow fast" TOP_CLOCK_ROOT_BUFFER=$(TOP_CLOCK_ROOT_BUFFER) \
                   TOP_CLOCK_BUFFERS="$(TOP_CLOCK_BUFFERS)" TOP_CLOCK_CLUSTER_SIZE=$(TOP_CLOCK_CLUSTER_SIZE) \
                   TOP_CLOCK_CLUSTER_DIAMETER=$(TOP_CLOCK_CLUSTER_DIAMETER) TOP_CLOCK_BUFFER_DISTANCE=$(TOP_CLOCK_BUFFER_DISTANCE) \
                   TOP_BANK_CLOCK_BUFFER=$(TOP_BANK_CLOCK_BUFFER) \
                   TOP_SETUP_MARGIN=$(TOP_SETUP_MARGIN) TOP_HOLD_MARGIN=$(TOP_HOLD_MARGIN)
TOP_VIEW_FILES = $(TOP_BANK_LEF) $(TOP_BANK_LIB) $(TOP_BANK_TYP_LIB) $(TOP_BANK_FAST_LIB) $(TOP_BANK_LATENCY)

$(TOP_DIR)/stamps/cts: $(TOP_DIR)/6_detail.odb FORCE
	$(call stamp,$< flow/top/cts.tcl flow/top/clock_balance.tcl $(TOP_COMMON) $(TOP_SDC_FILES) $(TOP_VIEW_FILES),$(TOP_SETTINGS) $(TOP_CTS_SETTINGS))

$(TOP_DIR)/7_cts.odb: $(TOP_DIR)/stamps/cts
	$(TOP_ENV) $(TOP_CTS_SETTINGS) FLOW_INPUT=$(TOP_DIR)/6_detail.odb FLOW_OUTPUT=$@ \
	$(call LAYOUT_STAGE,flow/top/cts.tcl,$(TOP_DIR)/logs/7_cts.log) > /dev/null

.PHONY: top-cts
top-cts: $(TOP_DIR)/7_cts.odb

# GLOBAL ROUTE
# Antenna diodes at the banks, global routes and timing repair on them.
TOP_ROUTE_SETTINGS = $(TOP_CTS_SETTINGS) TOP_ROUTE_ADJUSTMENTS="$(TOP_ROUTE_ADJUSTMENTS)" \
                     TOP_ANTENNA_CELL=$(TOP_ANTENNA_CELL) TOP_ROUTE_ITERATIONS=$(TOP_ROUTE_ITERATIONS) \
                     TOP_ROUTE_HOLD_MARGIN=$(TOP_ROUTE_HOLD_MARGIN)

$(TOP_DIR)/stamps/global_route: $(TOP_DIR)/7_cts.odb FORCE
	$(call stamp,$< flow/top/global_route.tcl $(TOP_COMMON) $(TOP_SDC_FILES) $(TOP_VIEW_FILES),$(TOP_SETTINGS) $(TOP_ROUTE_SETTINGS))

$(TOP_DIR)/8_global_route.odb: $(TOP_DIR)/stamps/global_route
	$(TOP_ENV) $(TOP_ROUTE_SETTINGS) FLOW_INPUT=$(TOP_DIR)/7_cts.odb FLOW_OUTPUT=$@ \
	$(call LAYOUT_STAGE,flow/top/global_route.tcl,$(TOP_DIR)/logs/8_global_route.log) > /dev/null

.PHONY: top-global-route
top-global-route: $(TOP_DIR)/8_global_route.odb

# DETAILED ROUTE
# Fill, detailed routes and timing on extracted wires.
TOP_DETAIL_ROUTE_SETTINGS = $(TOP_CTS_SETTINGS) TOP_FILL_CELLS="$(TOP_FILL_CELLS)" TOP_DECAP_CELLS="$(TOP_DECAP_CELLS)" \
                            TOP_GAP_FILL_CELLS="$(TOP_GAP_FILL_CELLS)"

$(TOP_DIR)/stamps/detail_route: $(TOP_DIR)/8_global_route.odb FORCE
	$(call stamp,$< flow/top/detail_route.tcl flow/common/decap_cells.tcl $(TOP_COMMON) $(TOP_SDC_FILES) $(TOP_VIEW_FILES),$(TOP_SETTINGS) $(TOP_DETAIL_ROUTE_SETTINGS))

$(TOP_DIR)/9_route.odb: $(TOP_DIR)/stamps/detail_route
	$(TOP_ENV) $(TOP_DETAIL_ROUTE_SETTINGS) FLOW_INPUT=$(TOP_DIR)/8_global_route.odb FLOW_OUTPUT=$@ \
	$(call LAYOUT_STAGE,flow/top/detail_route.tcl,$(TOP_DIR)/logs/9_route.log) > /dev/null

.PHONY: top-route
top-route: $(TOP_DIR)/9_route.odb

# REPAIR ON EXTRACTED ROUTES
# Setup and hold are repaired on the routed stage's extraction, and the
# touched nets are routed again.
TOP_ECO_SETTINGS = $(TOP_CTS_SETTINGS) TOP_FILL_CELLS="$(TOP_FILL_CELLS)" TOP_DECAP_CELLS="$(TOP_DECAP_CELLS)" TOP_ECO_SETUP_MARGIN=$(TOP_ECO_SETUP_MARGIN) \
                   TOP_ECO_HOLD_MARGIN=$(TOP_ECO_HOLD_MARGIN) TOP_BANK_CLOCK_DELAY_CELL=$(TOP_BANK_CLOCK_DELAY_CELL) \
                   TOP_BANK_CLOCK_DELAY_MOST=$(TOP_BANK_CLOCK_DELAY_MOST) ECO_COPY_ROOM=$(TOP_ECO_COPY_ROOM)

$(TOP_DIR)/stamps/hold_eco: $(TOP_DIR)/9_route.odb FORCE
	$(call stamp,$< $(TOP_DIR)/reports/9_route.spef flow/top/hold_eco.tcl flow/common/decap_cells.tcl flow/top/clock_balance.tcl flow/top/clock_report.tcl $(TOP_COMMON) $(TOP_SDC_FILES) $(TOP_VIEW_FILES),$(TOP_SETTINGS) $(TOP_ECO_SETTINGS))

$(TOP_DIR)/10_hold_eco.odb: $(TOP_DIR)/stamps/hold_eco
	$(TOP_ENV) $(TOP_ECO_SETTINGS) TOP_ROUTE_SPEF=$(TOP_DIR)/reports/9_route.spef FLOW_INPUT=$(TOP_DIR)/9_route.odb FLOW_OUTPUT=$@ \
	$(call LAYOUT_STAGE,flow/top/hold_eco.tcl,$(TOP_DIR)/logs/10_hold_eco.log) > /dev/null

.PHONY: top-hold-eco
top-hold-eco: $(TOP_DIR)/10_hold_eco.odb

# FINAL DATABASE AND GDS
# The stream takes every cell's drawn layout from the kit's GDS and the
# bank's from its own final GDS.
TOP_FINAL := $(TOP_DIR)/final/l2t_top
TOP_VIEWS := $(TOP_DIR)/views

$(TOP_DIR)/stamps/final: $(TOP_DIR)/10_hold_eco.odb FORCE
	$(call stamp,$< flow/top/final.tcl $(TOP_COMMON) $(TOP_SDC_FILES) $(TOP_VIEW_FILES),$(TOP_SETTINGS))

$(TOP_FINAL).odb: $(TOP_DIR)/stamps/final
	mkdir -p $(TOP_DIR)/final
	$(TOP_ENV) TOP_VIEWS=$(TOP_VIEWS) FLOW_INPUT=$(TOP_DIR)/10_hold_eco.odb FLOW_OUTPUT=$@ \
	$(call LAYOUT_STAGE,flow/top/final.tcl,$(TOP_DIR)/logs/final.log) > /dev/null

$(TOP_FINAL).def $(TOP_FINAL).v: $(TOP_FINAL).odb

# The stream reads LEF paths from the DEF's folder, so they are absolute.
# A cell that it leaves empty fails the check after it.
$(TOP_DIR)/stamps/gds: $(TOP_FINAL).odb $(TOP_BANK_GDS) FORCE
	$(call stamp,$(TOP_FINAL).def $(TOP_BANK_GDS) $(TOP_BANK_LEF) $(CELL_GDS) flow/common/write_gds.py flow/top/check_gds.py,)

$(TOP_FINAL).gds: $(TOP_DIR)/stamps/gds
	GDS_DEF=$(TOP_FINAL).def GDS_OUTPUT=$(TOP_DIR)/final/partial.gds CELL_GDS="$(CELL_GDS) $(abspath $(TOP_BANK_GDS))" \
	CELL_LEFS="$(abspath $(CELL_LEFS) $(TOP_BANK_LEF))" GDS_LAYER_MAP=$(PLATFORM)/sg13g2.map \
	$(PYTHON) flow/common/write_gds.py > $(TOP_DIR)/logs/gds.log 2>&1
	GDS_INPUT=$(TOP_DIR)/final/partial.gds $(PYTHON) flow/top/check_gds.py | tee -a $(TOP_DIR)/logs/gds.log
	mv $(TOP_DIR)/final/partial.gds $@

.PHONY: top-final top-gds
top-final: $(TOP_FINAL).odb
top-gds: $(TOP_FINAL).gds

# Final pins against the pin plan
.PHONY: top-check-pins-final
top-check-pins-final: $(TOP_FINAL).def
	$(call check_top_pins,$<,$(TOP_DIR)/reports/check_pins_final.rpt)

# SUPPLY TAPS
# The sign-off's power sources, from the final grid: the lines under [power]
# in signoff/l2t_top.toml.
$(TOP_DIR)/power_sources.toml: $(TOP_FINAL).odb flow/top/power_sources.tcl flow/top/settings.mk
	$(TOP_ENV) FLOW_INPUT=$(TOP_FINAL).odb \
	$(call LAYOUT_STAGE,flow/top/power_sources.tcl,$(TOP_DIR)/logs/power_sources.log) > /dev/null

.PHONY: top-power-sources
top-power-sources: $(TOP_DIR)/power_sources.toml

# HAND-OFF VIEWS
# The netlist without fill comes from the final stage, one SDC a mode from
# the final layout, and one SPEF a corner from the sign-off's own extraction.
TOP_SIGNOFF_DIR := $(SIGNOFF_RUNS)/l2t_top
TOP_SPEF_CORNERS := slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C

$(TOP_VIEWS)/l2t_top.%.sdc: $(TOP_FINAL).odb flow/top/write_sdc.tcl $(TOP_SDC_FILES)
	$(TOP_ENV) TOP_VIEWS=$(TOP_VIEWS) FLOW_SDC=constraints/l2t_top.$*.sdc MODE=$* FLOW_INPUT=$(TOP_FINAL).odb \
	$(call LAYOUT_STAGE,flow/top/write_sdc.tcl,$(TOP_DIR)/logs/sdc_$*.log) > /dev/null

$(TOP_VIEWS)/l2t_top_%.spef: $(TOP_SIGNOFF_DIR)/parasitics/%.spef
	mkdir -p $(TOP_VIEWS)
	cp $< $@

# Each corner's timing view comes from a session with that corner alone, on
# the functional constraints. The slow session also writes the abstract, with
# the supply pins at the taps.
TOP_VIEW_CORNERS := slow typ fast

.PRECIOUS: $(TOP_DIR)/stamps/view_%
$(TOP_DIR)/stamps/view_%: $(TOP_FINAL).odb $(TOP_DIR)/power_sources.toml FORCE
	$(call stamp,$(TOP_FINAL).odb $(TOP_DIR)/power_sources.toml flow/top/views.tcl flow/common/timing_view.tcl $(TOP_COMMON) $(TOP_SDC_FILES) $(TOP_VIEW_FILES),$(TOP_SETTINGS))

$(TOP_VIEWS)/l2t_top_%.lib: $(TOP_DIR)/stamps/view_%
	mkdir -p $(TOP_VIEWS)
	$(TOP_ENV) FLOW_SDC=constraints/l2t_top.func.sdc LIBRARY_CORNERS=$* TOP_VIEWS=$(TOP_VIEWS) \
	TOP_POWER_SOURCES=$(TOP_DIR)/power_sources.toml TOP_TAP_SIZE=$(TOP_TAP_SIZE) FLOW_INPUT=$(TOP_FINAL).odb \
	$(call LAYOUT_STAGE,flow/top/views.tcl,$(TOP_DIR)/logs/views_$*.log) > /dev/null

$(TOP_VIEWS)/l2t_top.lef: $(TOP_VIEWS)/l2t_top_slow.lib

.PHONY: top-views
top-views: $(TOP_FINAL).gds $(foreach mode,$(TOP_MODES),$(TOP_VIEWS)/l2t_top.$(mode).sdc) \
           $(foreach corner,$(TOP_SPEF_CORNERS),$(TOP_VIEWS)/l2t_top_$(corner).spef) \
           $(foreach corner,$(TOP_VIEW_CORNERS),$(TOP_VIEWS)/l2t_top_$(corner).lib) $(TOP_VIEWS)/l2t_top.lef

# SIGN-OFF
# The whole run of the top's configuration on the final DEF and GDS. It reads
# the bank's views, GDS and passing run, which the bank's own targets make.
.PHONY: top-signoff
top-signoff: $(TOP_NETLIST) $(TOP_FINAL).gds
	$(SIGNOFF) run $(TOP_CONFIG) -j $(THREADS) $(SIGNOFF_FLAGS) 2>&1 | tee $(TOP_DIR)/logs/signoff.log

# PICTURE
$(TOP_DIR)/l2t_top_placed.png: $(TOP_DIR)/6_detail.def flow/top/render.tcl
	DEF=$< IMAGE=$@ LEFS="$(TECH_LEF) $(CELL_LEFS) $(TOP_BANK_LEF)" \
	$(RENDER) flow/top/render.tcl > $(TOP_DIR)/logs/render.log 2>&1

.PHONY: top-image
top-image: $(TOP_DIR)/l2t_top_placed.png

# MODES
# Each mode's constraints are read on the final layout and checked for gaps,
# and the mode is timed at the slow and fast corners on extracted wires. In
# func_iso the held clamps stop the clocks of the result FIFOs' entries at
# their clock gates, and the report lists those registers with their gates.
TOP_MODE_REPORTS := $(foreach mode,$(TOP_MODES),$(TOP_DIR)/reports/$(mode)_summary.rpt)
TOP_HELD_CLOCK_MODES := func_iso

.PRECIOUS: $(TOP_DIR)/stamps/mode_%
$(TOP_DIR)/stamps/mode_%: $(TOP_FINAL).odb FORCE
	$(call stamp,$< flow/top/report_mode.tcl $(TOP_COMMON) $(TOP_SDC_FILES) $(TOP_VIEW_FILES),$(TOP_SETTINGS) $(TOP_HELD_CLOCK_MODES))

$(TOP_DIR)/reports/%_summary.rpt: $(TOP_DIR)/stamps/mode_%
	$(TOP_ENV) LIBRARY_CORNERS="slow fast" TOP_HELD_CLOCK_MODES="$(TOP_HELD_CLOCK_MODES)" \
	FLOW_SDC=constraints/l2t_top.$*.sdc MODE=$* FLOW_INPUT=$(TOP_FINAL).odb \
	$(call LAYOUT_STAGE,flow/top/report_mode.tcl,$(TOP_DIR)/logs/mode_$*.log) > /dev/null

.PHONY: top-modes
top-modes: $(TOP_MODE_REPORTS)

# EQUIVALENCE
# The stitched netlist is proved against the RTL with scan_en held low and
# without the scan outputs, which the RTL ties low for the top's own chains.
# The banks are cells of their timing view on both sides.
TOP_SCAN_OUTPUTS := scan_out
TOP_SCAN_CONSTANTS := scan_en
$(TOP_DIR)/stamps/equivalence: $(TOP_DIR)/6_detail.odb FORCE
	$(call stamp,$(TOP_DIR)/6_detail.v $(TOP_SOURCES) $(SLOW_LIBS) $(TOP_BANK_LIB) tools/tools.mk tools/equivalence.sh,$(TOP_SCAN_OUTPUTS) $(TOP_SCAN_CONSTANTS))

$(TOP_DIR)/equivalence/pass: $(TOP_DIR)/stamps/equivalence
	rm -f $@
	SLOW_LIBS="$(SLOW_LIBS) $(abspath $(TOP_BANK_LIB))" \
	$(EQUIVALENCE) l2t_top $(TOP_DIR)/6_detail.v $(TOP_DIR)/equivalence "$(TOP_SOURCES)" \
	    "$(TOP_SCAN_OUTPUTS)" "$(TOP_SCAN_CONSTANTS)" $(TOP_DIR)/synth/stages > $(TOP_DIR)/logs/equivalence.log 2>&1
	touch $@

.PHONY: top-equivalence
top-equivalence: $(TOP_DIR)/equivalence/pass

# EARLY SIGN-OFF
# Constraints of the placed top, in every mode, before routing.
.PHONY: top-early
top-early: $(TOP_DIR)/6_detail.odb
	$(SIGNOFF) run $(TOP_CONFIG) -j $(THREADS) --early $(TOP_DIR)/6_detail.def | tee $(TOP_DIR)/logs/early.log

ci-early: top-early

.PHONY: clean-top
clean-top:
	rm -rf $(TOP_DIR)
