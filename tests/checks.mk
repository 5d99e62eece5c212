# Project checks beside the sign-off: four-state reset, floorplan and size shares.
CHECKS_BUILD := $(BUILD)/checks
CHECKS_THREADS := 2
CHECKS_PLATFORM := $(FLOW_HOME)/platforms/asap7

.PHONY: checks check-xprop check-targets
checks: check-xprop check-targets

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

# TARGETS OF THE LAYOUTS
# SLVT share of each level and of the whole design, the partition's starting utilization and outline, the top's
# channels, and the static IR drop of both levels added up. Each input is read where the flows and the sign-off
# leave it, and a missing one fails the check.
TARGETS_LEFS := $(addprefix $(CHECKS_PLATFORM)/lef/,asap7_tech_1x_201209.lef asap7sc7p5t_28_R_1x_220121a.lef \
	asap7sc7p5t_28_L_1x_220121a.lef asap7sc7p5t_28_SL_1x_220121a.lef fakeram_256x128.lef) $(BUILD)/port/arda_port.lef

check-targets:
	python3 flow/check_targets.py --port-floorplan $(BUILD)/port/floorplan.def --port-def $(BUILD)/port/final.def \
		--top-def $(BUILD)/top/final.def $(addprefix --lef ,$(TARGETS_LEFS)) \
		--port-report $(BUILD)/signoff/arda_port/report.json --top-report $(BUILD)/signoff/arda_mlse/report.json \
		--port-limits signoff/arda_port.limits.toml --top-limits signoff/arda_mlse.limits.toml
