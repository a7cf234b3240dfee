# METAL-ONLY ECO OF THE TOP
# The base's RTL and flow stay as they are and rebuild the base's routed top.
# The RTL change is a patch applied to a copy of rtl/, which is synthesized
# for the equivalence checks, and the layout change is a script on the
# base's final database that uses only the base's spare cells.
TOP_ECO_DIR ?= $(LAYOUT_BUILD)/l2t_top_eco
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
# The patched guard votes with the bank's own voter module.
ECO_TOP_RTL := $(patsubst rtl/%,$(ECO_RTL_DIR)/%,rtl/l2t_voter.sv $(TOP_RTL))
ECO_BLOCK_RTL = $(patsubst rtl/%,$(ECO_RTL_DIR)/%,$(BLOCK_RTL))
TOP_ECO_FINAL := $(TOP_ECO_DIR)/final/l2t_top
TOP_ECO_VIEWS := $(TOP_ECO_DIR)/views
# The ECO'd top is handed off for both grades: l2t_top_eco signs it off at
# 120 MHz and l2t_top_133 at 133 MHz.
TOP_ECO_CONFIG_NAME := $(if $(GRADE),l2t_top$(GRADE_SUFFIX),l2t_top_eco)
TOP_ECO_CONFIG := signoff/$(TOP_ECO_CONFIG_NAME).toml
TOP_ECO_SIGNOFF_DIR := $(SIGNOFF_RUNS)/$(TOP_ECO_CONFIG_NAME)

# PATCHED RTL
$(ECO_RTL_DIR)/stamp: FORCE
	$(call stamp,$(wildcard rtl/*.sv) $(ECO_PATCHES),)

$(ECO_RTL_DIR)/patched: $(ECO_RTL_DIR)/stamp
	rm -rf $(ECO_RTL_DIR)/rtl $(ECO_RTL_DIR)/*.sv
	mkdir -p $(ECO_RTL_DIR)/rtl
	cp rtl/*.sv $(ECO_RTL_DIR)/rtl/
	for patch in $(ECO_PATCHES); do patch -d $(ECO_RTL_DIR) -p0 --forward --batch < $$patch; done
	mv $(ECO_RTL_DIR)/rtl/*.sv $(ECO_RTL_DIR)/
	rmdir $(ECO_RTL_DIR)/rtl
	touch $@

$(ECO_TOP_RTL) $(ECO_BLOCK_RTL): $(ECO_RTL_DIR)/patched

.PHONY: eco-rtl
eco-rtl: $(ECO_RTL_DIR)/patched

# SYNTHESIS OF THE PATCHED RTL
# The same script and settings as the base's top, for the equivalence checks
# of the ECO's netlist.
$(TOP_ECO_DIR)/stamps/synth: $(ECO_RTL_DIR)/patched FORCE
	$(call stamp,$(ECO_TOP_RTL) $(TOP_SDC_FILES) $(TOP_BANK_LIB) $(TOP_BANK_LEF) tools/synth.tcl tools/tools.mk $(SLOW_LIBS),$(SYNTH_DONT_USE))

$(TOP_ECO_DIR)/synth/l2t_top.v: $(TOP_ECO_DIR)/stamps/synth
	mkdir -p $(TOP_ECO_DIR)/synth/reports $(TOP_ECO_DIR)/logs
	DESIGN=l2t_top RTL_FILES="$(ECO_TOP_RTL)" KEEP_MODULES="" \
	SLOW_LIBS="$(SLOW_LIBS) $(TOP_BANK_LIB)" SYNTH_LEFS="$(SYNTH_LEFS) $(TOP_BANK_LEF)" \
	SYNTH_SDC=$(TOP_SDC) SYNTH_NETLIST=$@.tmp SYNTH_STAGES=$(TOP_ECO_DIR)/synth/stages \
	SYNTH_REPORTS=$(TOP_ECO_DIR)/synth/reports DONT_USE_CELLS="$(SYNTH_DONT_USE)" \
	$(SYNTHESIZE) > $(TOP_ECO_DIR)/logs/synth.log 2>&1
	mv $@.tmp $@

.PHONY: top-eco-synth
top-eco-synth: $(TOP_ECO_DIR)/synth/l2t_top.v

# ECO ON THE ROUTED TOP
# Spare cells are reconnected, the touched nets routed again, and the
# result extracted and timed at the slow and fast corners, on the functional
# constraints: the layout's own keep room on the clamp enables' paths for
# this change, which the change then spends.
ECO_LAYOUT_SETTINGS = LIBRARY_CORNERS="slow fast" SPARE_TIE_FANOUT=$(SPARE_TIE_FANOUT) COPY_MIN_SPACING=$(BANK_LANE_MIN_SPACING) \
                      FLOW_SDC=constraints/l2t_top.func.sdc

$(TOP_ECO_DIR)/stamps/eco: $(TOP_FINAL).odb FORCE
	$(call stamp,$(TOP_FINAL).odb eco/vote_clamp_enables.tcl $(TOP_COMMON) $(TOP_SDC_FILES) $(TOP_VIEW_FILES),$(TOP_SETTINGS) $(ECO_LAYOUT_SETTINGS))

$(TOP_ECO_FINAL).odb: $(TOP_ECO_DIR)/stamps/eco
	mkdir -p $(TOP_ECO_DIR)/final $(TOP_ECO_DIR)/logs
	$(TOP_ENV) $(ECO_LAYOUT_SETTINGS) RESULTS=$(TOP_ECO_DIR) TOP_VIEWS=$(TOP_ECO_VIEWS) \
	FLOW_INPUT=$(TOP_FINAL).odb FLOW_OUTPUT=$@ \
	$(call LAYOUT_STAGE,eco/vote_clamp_enables.tcl,$(TOP_ECO_DIR)/logs/eco.log) > /dev/null

$(TOP_ECO_FINAL).def $(TOP_ECO_FINAL).v $(TOP_ECO_DIR)/reports/eco_copies.txt: $(TOP_ECO_FINAL).odb

$(TOP_ECO_DIR)/stamps/gds: $(TOP_ECO_FINAL).odb $(TOP_BANK_GDS) FORCE
	$(call stamp,$(TOP_ECO_FINAL).def $(TOP_BANK_GDS) $(TOP_BANK_LEF) $(CELL_GDS) flow/common/write_gds.py flow/top/check_gds.py,)

$(TOP_ECO_FINAL).gds: $(TOP_ECO_DIR)/stamps/gds
	GDS_DEF=$(TOP_ECO_FINAL).def GDS_OUTPUT=$(TOP_ECO_DIR)/final/partial.gds CELL_GDS="$(CELL_GDS) $(abspath $(TOP_BANK_GDS))" \
	CELL_LEFS="$(abspath $(CELL_LEFS) $(TOP_BANK_LEF))" GDS_LAYER_MAP=$(PLATFORM)/sg13g2.map \
	$(PYTHON) flow/common/write_gds.py > $(TOP_ECO_DIR)/logs/gds.log 2>&1
	GDS_INPUT=$(TOP_ECO_DIR)/final/partial.gds $(PYTHON) flow/top/check_gds.py | tee -a $(TOP_ECO_DIR)/logs/gds.log
	mv $(TOP_ECO_DIR)/final/partial.gds $@

.PHONY: top-eco top-eco-gds
top-eco: $(TOP_ECO_FINAL).odb
top-eco-gds: $(TOP_ECO_FINAL).gds

# SIGN-OFF OF THE ECO
# Its own configuration at each grade, with the grade's limits and the base's
# final top as the start of its frozen checks.
.PHONY: top-eco-signoff
top-eco-signoff: $(TOP_ECO_DIR)/synth/l2t_top.v $(TOP_ECO_FINAL).gds $(TOP_FINAL).def
	$(SIGNOFF) run $(TOP_ECO_CONFIG) -j $(THREADS) $(SIGNOFF_FLAGS) 2>&1 | tee $(TOP_ECO_DIR)/logs/signoff$(GRADE_SUFFIX).log

# HAND-OFF VIEWS OF THE ECO'D TOP
# The same scripts as the base's views, on the ECO's database. The grid is
# the base's, so its supply taps are too. The layout views and timing models
# serve both grades, and each grade gets its own set of mode constraints,
# written at its period.
HANDOFF_GRADES := 120 133
HANDOFF_PERIOD_120 := 8.333
HANDOFF_PERIOD_133 := 7.5

define eco_sdc_rule
$$(TOP_ECO_VIEWS)/l2t_top_$(1).%.sdc: $$(TOP_ECO_FINAL).odb flow/top/write_sdc.tcl $$(TOP_SDC_FILES)
	mkdir -p $$(TOP_ECO_VIEWS)/sdc_$(1)
	$$(TOP_ENV) CLOCK_PERIOD=$$(HANDOFF_PERIOD_$(1)) RESULTS=$$(TOP_ECO_DIR) TOP_VIEWS=$$(TOP_ECO_VIEWS)/sdc_$(1) \
	FLOW_SDC=constraints/l2t_top.$$*.sdc MODE=$$* FLOW_INPUT=$$(TOP_ECO_FINAL).odb \
	$$(call LAYOUT_STAGE,flow/top/write_sdc.tcl,$$(TOP_ECO_DIR)/logs/sdc_$(1)_$$*.log) > /dev/null
	mv $$(TOP_ECO_VIEWS)/sdc_$(1)/l2t_top.$$*.sdc $$@
endef
$(foreach grade,$(HANDOFF_GRADES),$(eval $(call eco_sdc_rule,$(grade))))

$(TOP_ECO_VIEWS)/l2t_top_%.spef: $(TOP_ECO_SIGNOFF_DIR)/parasitics/%.spef
	mkdir -p $(TOP_ECO_VIEWS)
	cp $< $@

.PRECIOUS: $(TOP_ECO_DIR)/stamps/view_%
$(TOP_ECO_DIR)/stamps/view_%: $(TOP_ECO_FINAL).odb $(TOP_DIR)/power_sources.toml FORCE
	$(call stamp,$(TOP_ECO_FINAL).odb $(TOP_DIR)/power_sources.toml flow/top/views.tcl flow/common/timing_view.tcl $(TOP_COMMON) $(TOP_SDC_FILES) $(TOP_VIEW_FILES),$(TOP_SETTINGS))

$(TOP_ECO_VIEWS)/l2t_top_%.lib: $(TOP_ECO_DIR)/stamps/view_%
	mkdir -p $(TOP_ECO_VIEWS)
	$(TOP_ENV) RESULTS=$(TOP_ECO_DIR) FLOW_SDC=constraints/l2t_top.func.sdc LIBRARY_CORNERS=$* TOP_VIEWS=$(TOP_ECO_VIEWS) \
	TOP_POWER_SOURCES=$(TOP_DIR)/power_sources.toml TOP_TAP_SIZE=$(TOP_TAP_SIZE) FLOW_INPUT=$(TOP_ECO_FINAL).odb \
	$(call LAYOUT_STAGE,flow/top/views.tcl,$(TOP_ECO_DIR)/logs/views_$*.log) > /dev/null

$(TOP_ECO_VIEWS)/l2t_top.lef: $(TOP_ECO_VIEWS)/l2t_top_slow.lib

.PHONY: top-eco-views
top-eco-views: $(TOP_ECO_FINAL).gds $(foreach grade,$(HANDOFF_GRADES),$(foreach mode,$(TOP_MODES),$(TOP_ECO_VIEWS)/l2t_top_$(grade).$(mode).sdc)) \
               $(foreach corner,$(TOP_SPEF_CORNERS),$(TOP_ECO_VIEWS)/l2t_top_$(corner).spef) \
               $(foreach corner,$(TOP_VIEW_CORNERS),$(TOP_ECO_VIEWS)/l2t_top_$(corner).lib) $(TOP_ECO_VIEWS)/l2t_top.lef

.PHONY: clean-top-eco
clean-top-eco:
	rm -rf $(TOP_ECO_DIR)

# COPY MAP
# The ECO writes the cells of each voted register's copies there, a line a
# copy: bank, register, copy and cell. The spacing check and the netlist runs
# of the top that is handed off follow in mk/checks.mk.
ECO_COPIES := $(TOP_ECO_DIR)/reports/eco_copies.txt

# THE TOP THAT IS HANDED OFF
# The ECO'd top, for both grades.
PRODUCT_TOP_DIR := $(TOP_ECO_DIR)
PRODUCT_TOP_FINAL := $(TOP_ECO_FINAL)
PRODUCT_TOP_VIEWS := $(TOP_ECO_VIEWS)
PRODUCT_TOP_SIGNOFF_DIR := $(TOP_ECO_SIGNOFF_DIR)
PRODUCT_TOP_VIEWS_TARGET := top-eco-views
PRODUCT_COPIES := $(ECO_COPIES)
