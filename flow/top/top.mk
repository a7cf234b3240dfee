include flow/top/settings.mk

# INPUTS
TOP_DIR ?= $(BUILD)/l2t_top
TOP_RTL := rtl/l2t_pkg.sv rtl/l2t_clock_gate.sv rtl/l2t_clock_mux.sv rtl/l2t_reset_sync.sv rtl/l2t_sync.sv \
           rtl/l2t_arbiter.sv rtl/l2t_clamp.sv rtl/l2t_config.sv rtl/l2t_core_port.sv rtl/l2t_dcmd_port.sv \
           rtl/l2t_power_seq.sv rtl/l2t_result_fifo.sv rtl/l2t_snoop_unit.sv rtl/l2t_walker.sv rtl/l2t_top.sv
TOP_SDC := constraints/l2t_top.func.sdc
TOP_SDC_FILES := constraints/l2t_top.common.sdc constraints/l2t_top.func.sdc constraints/l2t_top.func_iso.sdc \
                 constraints/l2t_top.scan_shift.sdc
TOP_NETLIST ?= $(TOP_DIR)/synth/l2t_top.v
TOP_COMMON := flow/common/read_libraries.tcl flow/common/load_stage.tcl flow/common/save_stage.tcl flow/common/checks.tcl \
              flow/top/settings.mk

# The bank is a hard macro here: synthesis and layout read its abstract and
# its slow timing view from the bank's own flow.
TOP_BANK_LEF ?= $(BANK_DIR)/l2t_bank.lef
TOP_BANK_LIB ?= $(BANK_DIR)/l2t_bank_slow.lib

TOP_SETTINGS = TOP_DIE_WIDTH=$(TOP_DIE_WIDTH) TOP_DIE_HEIGHT=$(TOP_DIE_HEIGHT) TOP_CORE_MARGIN=$(TOP_CORE_MARGIN) \
               TOP_BANK_X=$(TOP_BANK_X) TOP_BANK_Y=$(TOP_BANK_Y) TOP_BANK_CHANNEL=$(TOP_BANK_CHANNEL) \
               SIGNAL_LAYERS=$(TOP_SIGNAL_LAYERS) TOP_PIN_LAYERS="$(TOP_PIN_LAYERS)" \
               TOP_CORE_PORT_ROWS=$(TOP_CORE_PORT_ROWS) TOP_BANK_BAND_ROWS=$(TOP_BANK_BAND_ROWS) \
               TOP_TAP_FRACTIONS="$(TOP_TAP_FRACTIONS)" TOP_VSS_TAP_OFFSET=$(TOP_VSS_TAP_OFFSET) \
               TOP_PLACE_DENSITY=$(TOP_PLACE_DENSITY) TOP_SCAN_FIRST_BIT=$(TOP_SCAN_FIRST_BIT) \
               TOP_SCAN_CHAINS=$(TOP_SCAN_CHAINS) \
               SYNC_FIRST_STAGES="$(TOP_SYNC_FIRST_STAGES)"
TOP_ENV = DESIGN=l2t_top RESULTS=$(TOP_DIR) FLOW_SDC=$(TOP_SDC) $(TOP_SETTINGS) \
          CELL_LEFS="$(CELL_LEFS) $(TOP_BANK_LEF)" SLOW_LIBS="$(SLOW_LIBS) $(TOP_BANK_LIB)"

# SYNTHESIS
# The bank is a cell of its timing view, so its RTL is not read.
$(TOP_DIR)/stamps/synth: $(TOP_BANK_LIB) $(TOP_BANK_LEF) FORCE
	$(call stamp,$(TOP_RTL) $(TOP_SDC_FILES) $(TOP_BANK_LIB) $(TOP_BANK_LEF) tools/synth.tcl tools/tools.mk $(SLOW_LIBS),$(SYNTH_DONT_USE))

$(TOP_DIR)/synth/l2t_top.v: $(TOP_DIR)/stamps/synth
	mkdir -p $(TOP_DIR)/synth/reports $(TOP_DIR)/logs
	DESIGN=l2t_top RTL_FILES="$(TOP_RTL)" KEEP_MODULES="" \
	SLOW_LIBS="$(SLOW_LIBS) $(TOP_BANK_LIB)" SYNTH_LEFS="$(SYNTH_LEFS) $(TOP_BANK_LEF)" \
	SYNTH_SDC=$(TOP_SDC) SYNTH_NETLIST=$@.tmp SYNTH_STAGES=$(TOP_DIR)/synth/stages \
	SYNTH_REPORTS=$(TOP_DIR)/synth/reports DONT_USE_CELLS="$(SYNTH_DONT_USE)" \
	$(SYNTHESIZE) > $(TOP_DIR)/logs/synth.log 2>&1
	mv $@.tmp $@

.PHONY: top-synth
top-synth: $(TOP_NETLIST)

# FLOORPLAN
$(TOP_DIR)/stamps/floorplan: $(TOP_NETLIST) $(TOP_BANK_LEF) FORCE
	$(call stamp,$(TOP_NETLIST) $(TOP_BANK_LEF) flow/top/floorplan.tcl $(TOP_COMMON) $(TOP_SDC_FILES),$(TOP_SETTINGS))

$(TOP_DIR)/1_floorplan.odb: $(TOP_DIR)/stamps/floorplan
	mkdir -p $(TOP_DIR)/logs $(TOP_DIR)/reports
	$(TOP_ENV) FLOW_INPUT=$(TOP_NETLIST) FLOW_OUTPUT=$@ \
	$(call LAYOUT_STAGE,flow/top/floorplan.tcl,$(TOP_DIR)/logs/1_floorplan.log) > /dev/null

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

$(TOP_DIR)/power_sources.toml: $(TOP_DIR)/3_pdn.odb

# GLOBAL PLACEMENT
$(TOP_DIR)/stamps/place: $(TOP_DIR)/3_pdn.odb FORCE
	$(call stamp,$< flow/top/place.tcl $(TOP_COMMON) $(TOP_SDC_FILES),$(TOP_SETTINGS))

$(TOP_DIR)/4_place.odb: $(TOP_DIR)/stamps/place
	$(TOP_ENV) FLOW_INPUT=$(TOP_DIR)/3_pdn.odb FLOW_OUTPUT=$@ \
	$(call LAYOUT_STAGE,flow/top/place.tcl,$(TOP_DIR)/logs/4_place.log) > /dev/null

# SCAN CHAINS
$(TOP_DIR)/stamps/scan_stitch: $(TOP_DIR)/4_place.odb FORCE
	$(call stamp,$< flow/top/scan_stitch.tcl $(TOP_COMMON),$(TOP_SETTINGS))

$(TOP_DIR)/5_scan_stitch.odb: $(TOP_DIR)/stamps/scan_stitch
	$(TOP_ENV) FLOW_INPUT=$(TOP_DIR)/4_place.odb FLOW_OUTPUT=$@ \
	$(call LAYOUT_STAGE,flow/top/scan_stitch.tcl,$(TOP_DIR)/logs/5_scan_stitch.log) > /dev/null

# REPAIR, DETAILED PLACEMENT AND TIMING
$(TOP_DIR)/stamps/detail: $(TOP_DIR)/5_scan_stitch.odb FORCE
	$(call stamp,$< flow/top/detail.tcl $(TOP_COMMON) $(TOP_SDC_FILES),$(TOP_SETTINGS))

$(TOP_DIR)/6_detail.odb: $(TOP_DIR)/stamps/detail
	$(TOP_ENV) FLOW_INPUT=$(TOP_DIR)/5_scan_stitch.odb FLOW_OUTPUT=$@ \
	$(call LAYOUT_STAGE,flow/top/detail.tcl,$(TOP_DIR)/logs/6_detail.log) > /dev/null

$(TOP_DIR)/6_detail.def $(TOP_DIR)/6_detail.v: $(TOP_DIR)/6_detail.odb

.PHONY: top-floorplan top-pdn top-place top-stitch top-detail
top-floorplan: $(TOP_DIR)/1_floorplan.odb
top-pdn: $(TOP_DIR)/3_pdn.odb
top-place: $(TOP_DIR)/6_detail.odb
top-stitch: $(TOP_DIR)/5_scan_stitch.odb
top-detail: $(TOP_DIR)/6_detail.odb

# PICTURE
$(TOP_DIR)/l2t_top_placed.png: $(TOP_DIR)/6_detail.def flow/top/render.tcl
	DEF=$< IMAGE=$@ LEFS="$(TECH_LEF) $(CELL_LEFS) $(TOP_BANK_LEF)" \
	$(RENDER) flow/top/render.tcl > $(TOP_DIR)/logs/render.log 2>&1

.PHONY: top-image
top-image: $(TOP_DIR)/l2t_top_placed.png

# MODES
# Each mode's constraints are read on the placed top, checked for gaps and
# timed at the slow corner.
TOP_MODES := func func_iso scan_shift
TOP_MODE_REPORTS := $(foreach mode,$(TOP_MODES),$(TOP_DIR)/reports/$(mode)_summary.rpt)

.PRECIOUS: $(TOP_DIR)/stamps/mode_%
$(TOP_DIR)/stamps/mode_%: $(TOP_DIR)/6_detail.odb FORCE
	$(call stamp,$< flow/common/report_mode.tcl $(TOP_COMMON) $(TOP_SDC_FILES),$(TOP_SETTINGS))

$(TOP_DIR)/reports/%_summary.rpt: $(TOP_DIR)/stamps/mode_%
	$(TOP_ENV) FLOW_SDC=constraints/l2t_top.$*.sdc MODE=$* FLOW_INPUT=$(TOP_DIR)/6_detail.odb \
	$(call LAYOUT_STAGE,flow/common/report_mode.tcl,$(TOP_DIR)/logs/mode_$*.log) > /dev/null

.PHONY: top-modes
top-modes: $(TOP_MODE_REPORTS)

# EQUIVALENCE
# The stitched netlist is proved against the RTL with scan_en held low and
# without the scan outputs, which the RTL ties low for the top's own chains.
# The banks are cells of their timing view on both sides.
TOP_SCAN_OUTPUTS := scan_out
TOP_SCAN_CONSTANTS := scan_en
$(TOP_DIR)/stamps/equivalence: $(TOP_DIR)/6_detail.odb FORCE
	$(call stamp,$(TOP_DIR)/6_detail.v $(TOP_RTL) $(SLOW_LIBS) $(TOP_BANK_LIB) tools/tools.mk tools/equivalence.sh,$(TOP_SCAN_OUTPUTS) $(TOP_SCAN_CONSTANTS))

$(TOP_DIR)/equivalence/pass: $(TOP_DIR)/stamps/equivalence
	rm -f $@
	SLOW_LIBS="$(SLOW_LIBS) $(abspath $(TOP_BANK_LIB))" \
	$(EQUIVALENCE) l2t_top $(TOP_DIR)/6_detail.v $(TOP_DIR)/equivalence "$(TOP_RTL)" \
	    "$(TOP_SCAN_OUTPUTS)" "$(TOP_SCAN_CONSTANTS)" $(TOP_DIR)/synth/stages > $(TOP_DIR)/logs/equivalence.log 2>&1
	touch $@

.PHONY: top-equivalence
top-equivalence: $(TOP_DIR)/equivalence/pass

# EARLY SIGN-OFF
# Constraints of the placed top, in every mode, before routing.
.PHONY: top-early
top-early: $(TOP_DIR)/6_detail.odb
	$(SIGNOFF) run signoff/l2t_top.toml --early $(TOP_DIR)/6_detail.def | tee $(TOP_DIR)/logs/early.log

ci-early: top-early

.PHONY: clean-top
clean-top:
	rm -rf $(TOP_DIR)
