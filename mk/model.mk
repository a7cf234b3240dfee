# PROTOCOL MODELS
# The coherence model and the bank pipeline model run outside CI. A verifier
# that runs past five minutes fails, like one that finds a violation.
RUMUR ?= rumur
MODEL_DIR := $(BUILD)/model
MODEL_TIME_LIMIT := 300
MODELS := l2t_protocol l2t_pipeline l2t_pipeline_two_sets

# The pipeline model checks one set with faults. The two-set run has no
# faults and a second set whose lookups change no state, to stay under the
# time limit.
$(MODEL_DIR)/l2t_pipeline_two_sets.m: model/l2t_pipeline.m
	mkdir -p $(@D)
	sed 's/^  SETS: 1;/  SETS: 2;/; s/^  FAULTS: true;/  FAULTS: false;/' $< > $@
	grep -q '^  SETS: 2;' $@
	grep -q '^  FAULTS: false;' $@

$(MODEL_DIR)/%.c: model/%.m
	mkdir -p $(@D)
	$(RUMUR) --threads $(THREADS) --output $@ $<

$(MODEL_DIR)/%.c: $(MODEL_DIR)/%.m
	$(RUMUR) --threads $(THREADS) --output $@ $<

$(MODEL_DIR)/%.bin: $(MODEL_DIR)/%.c
	cc -O2 -mcx16 -o $@ $< -lpthread

# Every model runs even when one before it fails.
.PHONY: model
model: $(MODELS:%=$(MODEL_DIR)/%.bin)
	status=0; \
	for name in $(MODELS); do \
	    if timeout $(MODEL_TIME_LIMIT) $(MODEL_DIR)/$$name.bin > $(MODEL_DIR)/$$name.log 2>&1 \
	        && grep -q 'No error found' $(MODEL_DIR)/$$name.log; then \
	        echo "$$name: $$(grep -E '^[[:space:]]+[0-9]+ states' $(MODEL_DIR)/$$name.log | tr -s ' \t' ' ')"; \
	    else \
	        grep -A 2 'error trace for the error' $(MODEL_DIR)/$$name.log || tail -n 5 $(MODEL_DIR)/$$name.log; \
	        echo "$$name: FAILED, see $(MODEL_DIR)/$$name.log"; \
	        status=1; \
	    fi; \
	done; \
	exit $$status

# SEEDED FAULTS
# Each variant sets one constant of a model and must fail with the named
# violation. The set compare variant runs on the two-set pipeline model. The
# table variants are the interface's entries before the amendments that the
# protocol model asks for.
MODEL_FAULT_DIR := $(MODEL_DIR)/fault

define model_fault
	mkdir -p $(MODEL_FAULT_DIR)
	sed 's/^  $(3): [a-z0-9]*;/  $(3): $(4);/' $(2) > $(MODEL_FAULT_DIR)/$(1).m
	grep -q '^  $(3): $(4);' $(MODEL_FAULT_DIR)/$(1).m
	$(RUMUR) --threads $(THREADS) --output $(MODEL_FAULT_DIR)/$(1).c $(MODEL_FAULT_DIR)/$(1).m
	cc -O2 -mcx16 -o $(MODEL_FAULT_DIR)/$(1).bin $(MODEL_FAULT_DIR)/$(1).c -lpthread
	if timeout $(MODEL_TIME_LIMIT) $(MODEL_FAULT_DIR)/$(1).bin > $(MODEL_FAULT_DIR)/$(1).log 2>&1; then \
	    echo "$(1): no violation found"; exit 1; fi
	grep -q '$(5)' $(MODEL_FAULT_DIR)/$(1).log
	echo "$(1): $(5)"
endef

.PHONY: model-fault
model-fault: $(MODEL_DIR)/l2t_pipeline_two_sets.m
	$(call model_fault,pipeline_no_s5_forward,model/l2t_pipeline.m,SEEDED_FAULT,1,lookup used an undefined or unwritten word)
	$(call model_fault,pipeline_repair_on_forward,model/l2t_pipeline.m,SEEDED_FAULT,2,repair counted on copies that agree)
	$(call model_fault,pipeline_partial_write_on_forward,model/l2t_pipeline.m,SEEDED_FAULT,3,at most one lane of a settled set is wrong)
	$(call model_fault,pipeline_s4_forward_any_set,$(MODEL_DIR)/l2t_pipeline_two_sets.m,SEEDED_FAULT,4,lookup saw a stale word)
	$(call model_fault,protocol_snoop_without_evict,model/l2t_protocol.m,SEEDED_FAULT,1,M line left without a write-back)
	$(call model_fault,protocol_write_in_s,model/l2t_protocol.m,WRITE_IN_S_UPGRADES,false,one owner and no sharer beside it)
	$(call model_fault,protocol_excl_upgrade,model/l2t_protocol.m,EXCL_IN_S_FILLS,false,a bus holder has the last written value)
	$(call model_fault,protocol_walker_source,model/l2t_protocol.m,WALKER_SOURCE_ZERO,false,line supplied to the bus with no request waiting)
