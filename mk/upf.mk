# POWER INTENT
# The UPF against the top's RTL and against the ECO's patched RTL, which is
# handed off: the top is elaborated with the banks as black boxes, and
# scripts/check_upf.py proves each isolated bank output's clamp against the
# strategy that names it, and the power states against the clamps, with the
# guard holding its two enables high while the bank is off (specification,
# "Clamps"). The self-test changes copies of the UPF, each of which must fail.
UPF := upf/l2t.upf
UPF_CHECK_DIR = $(BUILD)/upf_check
UPF_GUARD_HOLDS := tag_iso tag_iso_ctl
UPF_FAULTS := tests/cases/upf_faults.toml
CHECK_UPF = $(PYTHON) -B scripts/check_upf.py --upf $(UPF) $(addprefix --guard-hold ,$(UPF_GUARD_HOLDS))

# $(call upf_elaborate,FOLDER,RTL) writes the top with black-box banks.
define upf_elaborate
	rm -rf $(1)
	mkdir -p $(1)
	yosys -q -l $(1)/elaborate.log -p 'read_liberty -lib $(SLOW_LIBS); \
	    read_slang $(2) --top l2t_top --blackboxed-module l2t_bank; \
	    hierarchy -top l2t_top; proc; flatten; write_rtlil $(1)/l2t_top.il; write_json $(1)/l2t_top.json' \
	    > /dev/null
endef

.PHONY: upf-check upf-check-rtl upf-check-eco upf-check-selftest
upf-check: upf-check-rtl upf-check-eco

upf-check-rtl:
	$(call upf_elaborate,$(UPF_CHECK_DIR)/rtl,$(BLOCK_RTL))
	$(CHECK_UPF) --netlist $(UPF_CHECK_DIR)/rtl/l2t_top.json --rtlil $(UPF_CHECK_DIR)/rtl/l2t_top.il --out $(UPF_CHECK_DIR)/rtl

upf-check-eco: $(ECO_RTL_DIR)/patched
	$(call upf_elaborate,$(UPF_CHECK_DIR)/eco,$(ECO_BLOCK_RTL))
	$(CHECK_UPF) --netlist $(UPF_CHECK_DIR)/eco/l2t_top.json --rtlil $(UPF_CHECK_DIR)/eco/l2t_top.il --out $(UPF_CHECK_DIR)/eco

upf-check-selftest:
	$(call upf_elaborate,$(UPF_CHECK_DIR)/selftest,$(BLOCK_RTL))
	$(CHECK_UPF) --netlist $(UPF_CHECK_DIR)/selftest/l2t_top.json --rtlil $(UPF_CHECK_DIR)/selftest/l2t_top.il \
	    --out $(UPF_CHECK_DIR)/selftest --selftest $(UPF_FAULTS)
