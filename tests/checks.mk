# Project checks beside the sign-off: four-state reset.
CHECKS_BUILD := $(BUILD)/checks
CHECKS_THREADS := 2
CHECKS_PLATFORM := $(FLOW_HOME)/platforms/asap7

.PHONY: checks check-xprop
checks: check-xprop

# FOUR-STATE RESET
# The RTL of the top runs from unknown registers in the simulator's four states, with each reset at its minimum
# length, and every control output, tx_data and apb_prdata must stay known after reset, first with every port
# disabled and then with one enabled. The RTL's own kit cells take the kit's models.
XPROP_RTL ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))') \
	rtl/macro/fakeram_256x128.sv
XPROP_CELLS := $(foreach group,SIMPLE_RVT_TT_201020 INVBUF_RVT_TT_201020 AO_RVT_TT_201020 OA_RVT_TT_201020 \
	SEQ_RVT_TT_220101,$(CHECKS_PLATFORM)/verilog/stdcell/asap7sc7p5t_$(group).v)

check-xprop:
	@mkdir -p $(CHECKS_BUILD)/xprop
	@{ printf '%s\n' $(XPROP_RTL) tests/xprop/xprop_tb.sv; printf -- '-v %s\n' $(XPROP_CELLS); } \
		> $(CHECKS_BUILD)/xprop/files.f
	$(call four_state_run,$(CHECKS_BUILD)/xprop/files.f,xprop_tb,$(CHECKS_BUILD)/xprop/cache,$(CHECKS_THREADS)) \
		> $(CHECKS_BUILD)/xprop/run.log 2>&1; status=$$?; \
		grep -E '^xprop|error' $(CHECKS_BUILD)/xprop/run.log; \
		grep -q '^xprop: [0-9]* samples' $(CHECKS_BUILD)/xprop/run.log || status=1; \
		echo "four-state reset: $$([ $$status = 0 ] && echo pass || echo FAIL)"; exit $$status
