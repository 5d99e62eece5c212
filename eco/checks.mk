# Sign-off of the levels of release 1.4 (the new partition and the top's ECO), and the project's own checks on their
# layouts.
# Release 1.1's reports stay where they are: every result here goes to a folder under build/eco or to a sign-off
# folder of its own.
ECO_THREADS ?= $(THREADS)
ECO_PORT_OUT := $(ECO_BUILD)/port
# The partition's flow extracts its wires in the views' sessions, as release 1.1's top reads them.
ECO_PORT_SPEF := $(ECO_PORT_OUT)/views_SS.spef
ECO_TOP_OUT := $(ECO_BUILD)/top
ECO_PORT_REPORT := $(BUILD)/signoff/arda_port_eco/report.json
ECO_TOP_REPORT := $(BUILD)/signoff/arda_mlse_eco/report.json

.PHONY: eco-function-top eco-function-port signoff-port-eco signoff-top-eco eco-power-idle eco-power-held \
	eco-power-port-idle eco-power-top-idle eco-power-port-held eco-power-top-held eco-checks-layout \
	eco-clock-report eco-clock-compare eco-clock-compare-test eco-flat-timing eco-capture-report eco-checks eco-scan \
	eco-xprop eco-cfg-req-spacing eco-targets eco-power-ratio eco-power-ratio-held eco-handoff eco-check-handoff

# FUNCTION
# The ECO configurations on the patched copy, run as CI runs release 1.1's: mutants and coverage are judged at the
# top, whose bench reaches every module of both levels.
eco-function-top: eco-source
	signoff run signoff/arda_mlse_eco.toml --only lock,design,bench,coverage,mutants -j $(ECO_THREADS) \
		--out $(BUILD)/signoff/ci_top_eco

eco-function-port: eco-source
	signoff run signoff/arda_port_eco.toml --only lock,design,bench -j $(ECO_THREADS) --out $(BUILD)/signoff/ci_port_eco

# SIGN-OFF
signoff-port-eco: eco-port
	signoff run signoff/arda_port_eco.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS)

signoff-top-eco: eco-port eco-top
	signoff run signoff/arda_mlse_eco.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS)

# IDLE POWER
# Each ECO'd level on the idle run, with the settings of release 1.1's power runs. The top's run takes the
# partition's power from the partition's whole sign-off, so it follows that.
# Each run has a folder of its own and reads only the whole runs' results, so the four can run side by side.
eco-power-idle: eco-power-port-idle eco-power-top-idle
eco-power-held: eco-power-port-held eco-power-top-held

eco-power-port-idle:
	signoff run signoff/arda_port_eco.toml --only power $(IDLE_POWER) -j $(ECO_THREADS) \
		--out $(BUILD)/signoff/eco_port_power_idle

eco-power-top-idle:
	signoff run signoff/arda_mlse_eco.toml --only power $(IDLE_POWER) -j $(ECO_THREADS) \
		--out $(BUILD)/signoff/eco_top_power_idle

eco-power-port-held:
	signoff run signoff/arda_port_eco.toml --only power $(HELD_POWER) -j $(ECO_THREADS) \
		--out $(BUILD)/signoff/eco_port_power_held

eco-power-top-held:
	signoff run signoff/arda_mlse_eco.toml --only power $(HELD_POWER) -j $(ECO_THREADS) \
		--out $(BUILD)/signoff/eco_top_power_held

# CLOCK REPORT
# Release 1.1's per-region report on the top of release 1.4, with the new partition flat under each instance, set
# beside release 1.1's report. Each register that the partition has and release 1.1's has not adds one sink to
# every partition region, each that it has no more takes one away, and nothing else may change a region's count.
# The new registers are the two of continuous parity injection, the event table's eight write strobes and the
# rewriter's entry and spare windows. The removed ones are the rewriter's key scan (160 key results, of which the
# key compare keeps the names of the first eight, the scan step and the scanned bytes) and its windows of release
# 1.1 (lane, wait count, flip and clear windows). The top's change list names no new register, and one named there
# fails the comparison until its region is written here.
ECO_CLOCK_REPORT := $(ECO_TOP_OUT)/clock_report.txt
ECO_NEW_PORT_REGISTERS := u_regs.inject_cont$$_DFFE_PP_ u_regs.inject_cont_hit$$_DFF_P_ \
	$(foreach entry,0 1 2 3 4 5 6 7,u_regs.event_write[$(entry)]$$_SDFF_PP0_) \
	$(foreach bit,$(shell seq 0 159),u_rewrite.entry_window[$(bit)]$$_DFF_P_) \
	$(foreach bit,0 1 2 3 4 5 6 7 8 15 16 17 18 19,u_rewrite.spare_window[$(bit)]$$_DFFE_PP_) \
	$(foreach bit,9 10 11 12 13 14,u_rewrite.spare_window[$(bit)]$$_DFF_P_)
ECO_REMOVED_PORT_REGISTERS := $(foreach bit,$(shell seq 8 159),u_rewrite.key_hit[$(bit)]$$_DFF_P_) \
	$(foreach bit,$(shell seq 0 15),u_rewrite.scan_llm[$(bit)]$$_DFF_P_ u_rewrite.scan_mfas[$(bit)]$$_DFF_P_) \
	$(foreach bit,0 1 2 3,u_rewrite.scan_step[$(bit)]$$_DFF_P_) \
	$(foreach bit,$(shell seq 0 39),u_rewrite.active_lane[$(bit)]$$_DFFE_PP_) \
	$(foreach bit,$(shell seq 0 31),u_rewrite.wait_count[$(bit)]$$_DFFE_PP_) \
	$(foreach bit,$(shell seq 0 95),u_rewrite.flip_window[$(bit)]$$_DFFE_PP_ u_rewrite.clear_window[$(bit)]$$_DFFE_PP_)
ECO_NEW_TOP_REGISTERS := $(shell awk '$$1 == "new" {print $$2}' eco/top_changes.txt)

define ECO_CLOCK_PROGRAM
import argparse
import fnmatch
import re
import sys

parser = argparse.ArgumentParser(description="Sinks of each clock region, release 1.1 against release 1.4.")
parser.add_argument("--before", required=True)
parser.add_argument("--after", required=True)
parser.add_argument("--netlist", required=True, help="the new partition's netlist, which holds the new registers")
parser.add_argument("--base-netlist", required=True, help="release 1.1's partition netlist, which holds the removed ones")
parser.add_argument("--added", action="append", default=[], help="REGIONS=REGISTER, one new sink in each region")
parser.add_argument("--removed", action="append", default=[], help="REGIONS=REGISTER, one sink fewer in each region")
parser.add_argument("--unassigned", action="append", default=[], help="a new register of no known region")
args = parser.parse_args()

ROW = re.compile(r"(\S+)\s+(\d+)\s+[-\d.]+\s+[-\d.]+\s+([-\d.]+)\s+[-\d.]+\s+\S+")
TOTAL = re.compile(r"core_clk across the block: (\d+) sinks, .*")
failures = []


def fail(text):
    failures.append(text)


def read(path):
    regions, total = {}, None
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail(f"{path}: {error.strerror}")
        return regions, total
    for number, line in enumerate(lines, 1):
        row = ROW.fullmatch(line)
        whole = TOTAL.fullmatch(line)
        if row:
            if row[1] in regions:
                fail(f"{path} line {number}: region {row[1]} again")
            regions[row[1]] = (int(row[2]), row[3])
        elif whole:
            total = int(whole[1])
        elif not (line.startswith("region ") or line in ("PASS", "FAIL")):
            fail(f"{path} line {number} is not read: {line}")
    if not regions or total is None:
        fail(f"{path}: no region rows or no total of core_clk")
    return regions, total


def instances(path, names):
    try:
        text = open(path).read()
    except OSError as error:
        fail(f"{path}: {error.strerror}")
        return set()
    return {name for name in names if f"\\{name} " in text}


added = [item.split("=", 1) for item in args.added]
removed = [item.split("=", 1) for item in args.removed]
names = [name for _, name in added + removed]
present = instances(args.netlist, names)
earlier = instances(args.base_netlist, names)
for _, name in added:
    if name not in present:
        fail(f"new register {name} is not in {args.netlist}")
    if name in earlier:
        fail(f"new register {name} is already in {args.base_netlist}")
for _, name in removed:
    if name in present:
        fail(f"removed register {name} is still in {args.netlist}")
    if name not in earlier:
        fail(f"removed register {name} is not in {args.base_netlist}")
for name in args.unassigned:
    fail(f"new register {name} of the top has no region to be counted in")

before, before_total = read(args.before)
after, after_total = read(args.after)
print(f"{'region':10s} {'sinks 1.1':>9s} {'1.4':>7s} {'change':>7s} {'new':>4s} {'gone':>5s} {'max ps 1.1':>10s} "
      f"{'1.4':>6s}  new registers")
expected_core = 0
for region in list(before) + [region for region in after if region not in before]:
    new = [name for pattern, name in added if fnmatch.fnmatchcase(region, pattern)]
    gone = [name for pattern, name in removed if fnmatch.fnmatchcase(region, pattern)]
    if not region.startswith(("rx_clk", "tx_clk")):
        expected_core += len(new) - len(gone)
    if region not in before or region not in after:
        fail(f"region {region} is only in the {'1.4' if region in after else 'release 1.1'} report")
        continue
    change = after[region][0] - before[region][0]
    mark = "" if change == len(new) - len(gone) else "  FAIL"
    if mark:
        fail(f"region {region}: {change:+d} sinks, {len(new)} new and {len(gone)} removed registers")
    print(f"{region:10s} {before[region][0]:9d} {after[region][0]:7d} {change:+7d} {len(new):4d} {len(gone):5d} "
          f"{before[region][1]:>10s} {after[region][1]:>6s}  {' '.join(new)}{mark}")
for pattern, name in added + removed:
    if not any(fnmatch.fnmatchcase(region, pattern) for region in after):
        fail(f"register {name}: no region {pattern} in the report of release 1.4")
if before_total is not None and after_total is not None:
    print(f"core_clk across the block: {before_total} and {after_total} sinks "
          f"({after_total - before_total:+d}, {expected_core:+d} from the registers)")
    if after_total - before_total != expected_core:
        fail(f"core_clk has {after_total - before_total:+d} sinks, {expected_core:+d} from the registers")
for text in failures:
    print(f"FAIL {text}")
if failures:
    print(f"clock region comparison FAIL: {len(failures)} findings")
    sys.exit(1)
print(f"clock region comparison PASS: {len(after)} regions, {expected_core:+d} core_clk sinks from the registers")
endef

# $(call eco_clock_compare,BEFORE,AFTER[,MORE_OPTIONS])
eco_clock_compare = python3 -c "$$ECO_CLOCK_SCRIPT" --before $(1) --after $(2) \
	--netlist $(ECO_PORT_OUT)/final.v --base-netlist $(PORT_BUILD)/final.v \
	$(foreach register,$(ECO_NEW_PORT_REGISTERS),--added 'g_port*=$(register)') \
	$(foreach register,$(ECO_REMOVED_PORT_REGISTERS),--removed 'g_port*=$(register)') \
	$(foreach register,$(ECO_NEW_TOP_REGISTERS),--unassigned '$(register)') $(3)

eco-clock-report eco-clock-compare eco-clock-compare-test: export ECO_CLOCK_SCRIPT = $(ECO_CLOCK_PROGRAM)
eco-clock-report: export CLOCK_REPORT_LIBS = $(call top_libs,RVT LVT SLVT) $(TOP_SRAM_LIB)
eco-clock-report: export CLOCK_REPORT_PORT_LIB = $(ECO_TOP_OUT)/views/arda_port_SS.lib
eco-clock-report: export CLOCK_REPORT_PORT_NETLIST = $(ECO_PORT_OUT)/final.v
eco-clock-report: export CLOCK_REPORT_PORT_SPEF = $(ECO_PORT_SPEF)
eco-clock-report: export CLOCK_REPORT_NETLIST = $(ECO_TOP_OUT)/final.v
eco-clock-report: export CLOCK_REPORT_SPEF = $(ECO_TOP_OUT)/final.spef
eco-clock-report: export CLOCK_REPORT_SDC = $(TOP_FUNC_SDC)
eco-clock-report: export CLOCK_REPORT_INSERTION = $(TOP_CORE_INSERTION_PS)
eco-clock-report: export CLOCK_REPORT_SKEW = $(TOP_CORE_SKEW_PS)
eco-clock-report: export CLOCK_REPORT_PORT_INSERTION = $(TOP_PORT_CLOCK_INSERTION_PS)
eco-clock-report: export CLOCK_REPORT_PORT_SKEW = $(TOP_PORT_CLOCK_SKEW_PS)
eco-clock-report:
	$(call layout,flow/top/clock_report.tcl) > $(ECO_TOP_OUT)/clock_report.log 2>&1; status=$$?; \
		sed -n '/^region/,$$p' $(ECO_TOP_OUT)/clock_report.log | tee $(ECO_CLOCK_REPORT); \
		grep -E '^Error' $(ECO_TOP_OUT)/clock_report.log; \
		$(call eco_clock_compare,$(TOP_BUILD)/clock_report.txt,$(ECO_CLOCK_REPORT)) || status=1; exit $$status

eco-clock-compare:
	@$(call eco_clock_compare,$(TOP_BUILD)/clock_report.txt,$(ECO_CLOCK_REPORT))

# The comparison's own test: the report of release 1.4 must pass, and each faulty copy of it must fail, as must a
# removed register that is still there.
ECO_CLOCK_TEST := $(ECO_BUILD)/clock_compare_test
ECO_CLOCK_FAULTS := bank_sink port_unchanged region_dropped unread_line no_total total_off empty missing
eco-clock-compare-test:
	@rm -rf $(ECO_CLOCK_TEST) && mkdir -p $(ECO_CLOCK_TEST)
	@folder=$(ECO_CLOCK_TEST); report=$(ECO_CLOCK_REPORT); status=0; tried=0; failed=0; \
	awk '$$1 == "g_bank3" {$$2 += 1} 1' $$report > $$folder/bank_sink.txt; \
	awk '$$1 == "g_port5" {$$2 -= 2} 1' $$report > $$folder/port_unchanged.txt; \
	awk '$$1 != "g_top"' $$report > $$folder/region_dropped.txt; \
	sed '/^core_clk across/i Warning: a line that the comparison does not know' $$report > $$folder/unread_line.txt; \
	grep -v '^core_clk across' $$report > $$folder/no_total.txt; \
	awk '/^core_clk across/ {$$5 += 1} 1' $$report > $$folder/total_off.txt; \
	: > $$folder/empty.txt; \
	$(call eco_clock_compare,$(TOP_BUILD)/clock_report.txt,$$report) > $$folder/good.log 2>&1 \
		&& echo "ECO report: passes" || { status=1; echo "FAIL the ECO report fails, see $$folder/good.log"; }; \
	for fault in $(ECO_CLOCK_FAULTS); do tried=$$((tried + 1)); \
		if $(call eco_clock_compare,$(TOP_BUILD)/clock_report.txt,$$folder/$$fault.txt) > $$folder/$$fault.log 2>&1; \
		then status=1; echo "FAIL $$fault passes"; else failed=$$((failed + 1)); echo "$$fault: fails"; fi; done; \
	tried=$$((tried + 2)); \
	if $(call eco_clock_compare,$(TOP_BUILD)/clock_report.txt,$$report,--added 'g_port*=u_regs.no_such_register') \
		> $$folder/unknown_register.log 2>&1; then status=1; echo "FAIL unknown_register passes"; \
		else failed=$$((failed + 1)); echo "unknown_register: fails"; fi; \
	tried=$$((tried + 1)); \
	if $(call eco_clock_compare,$(TOP_BUILD)/clock_report.txt,$$report,--removed 'g_port*=u_regs.inject_arm$$_DFFE_PP_') \
		> $$folder/kept_register.log 2>&1; then status=1; echo "FAIL kept_register passes"; \
		else failed=$$((failed + 1)); echo "kept_register: fails"; fi; \
	if $(call eco_clock_compare,$(TOP_BUILD)/clock_report.txt,$$report,--unassigned u_reg_hub.revision_q) \
		> $$folder/top_register.log 2>&1; then status=1; echo "FAIL top_register passes"; \
		else failed=$$((failed + 1)); echo "top_register: fails"; fi; \
	echo "clock region comparison test: $$failed of $$tried faulty inputs failed"; exit $$status

# FLAT TIMING AND CAPTURE
# Release 1.1's sessions on both ECO'd levels, with their reports under the ECO'd top.
ECO_FLAT := $(ECO_TOP_OUT)/flat
eco-flat-timing eco-capture-report: export FLAT_PORT_NETLIST = $(ECO_PORT_OUT)/final.v
eco-flat-timing eco-capture-report: export FLAT_PORT_SPEF = $(ECO_PORT_SPEF)
eco-flat-timing eco-capture-report: export FLAT_NETLIST = $(ECO_TOP_OUT)/final.v
eco-flat-timing eco-capture-report: export FLAT_SPEF = $(ECO_TOP_OUT)/final.spef
eco-flat-timing eco-capture-report: export FLAT_REPORTS = $(ECO_FLAT)
eco-flat-timing eco-capture-report: export THREADS := $(ECO_THREADS)
eco-capture-report: export FLAT_REPORT_ONLY = 1

eco-flat-timing:
	@mkdir -p $(ECO_FLAT)
	@status=0; $(foreach mode,$(TOP_FLAT_MODES),$(foreach corner,$(TOP_FLAT_CORNERS),\
		FLAT_MODE=$(mode) FLAT_CORNER=$(corner) FLAT_SDC=constraints/arda_mlse_$(mode).sdc \
		FLAT_LIBS="$(call top_corner_libs,$(corner))" $(call layout,flow/top/flat_timing.tcl) \
		> $(ECO_FLAT)/$(mode)_$(corner).log 2>&1 || status=1; \
		grep -E '^(flat|MISSING|FAIL|PASS)' $(ECO_FLAT)/$(mode)_$(corner).log;)) exit $$status

eco-capture-report:
	@mkdir -p $(ECO_FLAT)
	@status=0; $(foreach corner,$(TOP_CAPTURE_CORNERS),\
		FLAT_MODE=capture FLAT_CORNER=$(corner) FLAT_SDC=constraints/arda_mlse_capture.sdc \
		FLAT_LIBS="$(call top_corner_libs,$(corner))" $(call layout,flow/top/flat_timing.tcl) \
		> $(ECO_FLAT)/capture_$(corner).log 2>&1 || status=1; \
		grep -E '^(flat|MISSING|FAIL|REPORTED)' $(ECO_FLAT)/capture_$(corner).log;) exit $$status

# OWN CHECKS
eco-checks: eco-checks-layout eco-power-ratio eco-power-ratio-held

# The own checks that read no power run: the reports, then the checks on the layouts and the patched RTL.
eco-checks-layout:
	$(MAKE) --no-print-directory top-clock-report
	$(MAKE) --no-print-directory eco-clock-report
	$(MAKE) --no-print-directory eco-flat-timing
	$(MAKE) --no-print-directory eco-capture-report
	$(MAKE) --no-print-directory eco-scan eco-xprop eco-cfg-req-spacing eco-targets

eco-scan: check-scan-port-eco check-scan-top-eco

# Release 1.1's four-state bench on the patched RTL, with the copy's bank model.
ECO_XPROP_RTL = $(shell python3 -c 'import json; print(" ".join(json.load(open("designs/arda_mlse_eco.json"))["files"]))') \
	$(ECO_BUILD)/src/rtl/macro/fakeram_256x128.sv

eco-xprop: eco-source
	$(MAKE) --no-print-directory check-xprop XPROP_RTL="$(ECO_XPROP_RTL)" CHECKS_BUILD=$(SPARE_CHECKS_BUILD)

# REGISTER REQUEST SPACING
# The rewriter's one spare window needs 15 core cycles or more between register requests at each partition's pin.
# The sign-off's bench may not reach inside the design, so the bench's monitor of those pins is bound into the top
# here, and every run of the ECO's bench goes through the simulator's four states with it. Each run prints the
# closest pulses it saw.
ECO_SPACING_BUILD := $(ECO_BUILD)/cfg_req_spacing
ECO_BENCH_RUNS = $(shell python3 -c 'import json; print("\n".join(json.load(open("designs/arda_mlse_eco.json"))["bench"]["plusargs"]))' \
	| tr ' ' ',')

eco-cfg-req-spacing: eco-source
	@mkdir -p $(ECO_SPACING_BUILD)
	@{ printf '%s\n' $(ECO_XPROP_RTL) $(ECO_SRC)/tb/arda_mlse_tb.sv $(ECO_SRC)/tb/cfg_req_spacing.sv; \
		printf -- '-v %s\n' $(XPROP_CELLS); } > $(ECO_SPACING_BUILD)/files.f
	@status=0; for run in $(ECO_BENCH_RUNS); do \
		args=$${run//,/ }; log=$(ECO_SPACING_BUILD)/$$(echo $$args | tr -d '+' | tr ' =' '_-').log; \
		$(call four_state_run,$(ECO_SPACING_BUILD)/files.f,arda_mlse_tb,$(ECO_SPACING_BUILD)/cache,$(ECO_THREADS),$$args \
			+period_ns=0.894) > $$log 2>&1; result=$$?; \
		closest=$$(awk '$$1 == "CFG_REQ" && $$6 >= 0 {print $$6}' $$log | sort -n | head -1); \
		if [ $$result != 0 ] || [ "$$(grep -E '^BENCH' $$log | tail -1)" != "BENCH PASS" ] || ! grep -q '^CFG_REQ' $$log; then \
			echo "FAIL $$args ($$log)"; status=1; \
		elif [ -z "$$closest" ]; then echo "pass $$args, no pin took two requests"; \
		else echo "pass $$args, closest requests $$closest core cycles apart"; fi; \
	done; exit $$status

# The partition's starting utilization is read from its own floorplan, in release 1.1's outline.
ECO_TARGETS_LEFS := $(filter-out $(BUILD)/port/arda_port.lef,$(TARGETS_LEFS)) $(ECO_PORT_OUT)/arda_port.lef

eco-targets:
	python3 flow/check_targets.py --port-floorplan $(ECO_PORT_OUT)/floorplan.def --port-def $(ECO_PORT_OUT)/final.def \
		--top-def $(ECO_TOP_OUT)/final.def $(addprefix --lef ,$(ECO_TARGETS_LEFS)) \
		--port-report $(ECO_PORT_REPORT) --top-report $(ECO_TOP_REPORT) \
		--port-limits signoff/arda_port_eco.limits.toml --top-limits signoff/arda_mlse_eco.limits.toml

eco-power-ratio:
	python3 flow/power_ratio.py --port-full $(ECO_PORT_REPORT) --port-idle $(BUILD)/signoff/eco_port_power_idle/report.json \
		--top-full $(ECO_TOP_REPORT) --top-idle $(BUILD)/signoff/eco_top_power_idle/report.json \
		--full-run test=workload,seed=1 --idle-run test=idle,seed=2

eco-power-ratio-held:
	python3 flow/power_ratio.py --port-full $(ECO_PORT_REPORT) --port-idle $(BUILD)/signoff/eco_port_power_held/report.json \
		--top-full $(ECO_TOP_REPORT) --top-idle $(BUILD)/signoff/eco_top_power_held/report.json \
		--full-run test=workload,seed=1 --idle-run test=idle,hold_resets,seed=3

# HAND-OFF
# Release 1.1's hand-off of the ECO'd levels in a folder of its own, read back by release 1.1's check.
ECO_HANDOFF := $(ECO_BUILD)/handoff
ECO_HANDOFF_WORK := $(ECO_BUILD)/handoff_work
ECO_HANDOFF_PORT_INPUTS := $(addprefix $(ECO_PORT_OUT)/,final.odb final.v final.gds arda_port.lef \
	$(foreach corner,$(HANDOFF_CORNERS),arda_port_$(corner).lib views_$(corner).spef))
ECO_HANDOFF_TOP_INPUTS := $(addprefix $(ECO_TOP_OUT)/,final.odb final.v final.spef final.gds)

$(ECO_HANDOFF_WORK)/port.key: handoff-force
	$(call handoff_key,$(ECO_HANDOFF_PORT_INPUTS),$(ECO_PORT_OUT)/final.odb)

# The ECO's merge is made by time stamp, so its GDS is current when it is younger than the top's final DEF and the
# partition's GDS.
$(ECO_HANDOFF_WORK)/top.key: handoff-force
	@for file in $(ECO_TOP_OUT)/final.def $(ECO_PORT_OUT)/final.gds; do [ $(ECO_TOP_OUT)/final.gds -nt $$file ] || { \
		echo "FAIL $(ECO_TOP_OUT)/final.gds was not merged after $$file"; exit 1; }; done
	$(call handoff_key,$(ECO_HANDOFF_TOP_INPUTS),$(ECO_TOP_OUT)/final.odb,$(ECO_TOP_OUT)/final.gds)

$(ECO_HANDOFF)/arda_port.gds: $(ECO_HANDOFF_WORK)/port.key
	$(call handoff_copy,$(ECO_PORT_OUT)/final.gds)

$(ECO_HANDOFF)/arda_port.lef: $(ECO_HANDOFF_WORK)/port.key
	$(call handoff_copy,$(ECO_PORT_OUT)/arda_port.lef)

$(ECO_HANDOFF)/arda_port.v: $(ECO_HANDOFF_WORK)/port.key
	$(call handoff_copy,$(ECO_PORT_OUT)/final.v)

$(ECO_HANDOFF)/arda_port_%.lib: $(ECO_HANDOFF_WORK)/port.key
	$(call handoff_copy,$(ECO_PORT_OUT)/arda_port_$*.lib)

$(ECO_HANDOFF)/arda_port_%.spef: $(ECO_HANDOFF_WORK)/port.key
	$(call handoff_copy,$(ECO_PORT_OUT)/views_$*.spef)

$(ECO_HANDOFF)/arda_port_%.sdc: export HANDOFF_DB = $(ECO_PORT_OUT)/final.odb
$(ECO_HANDOFF)/arda_port_%.sdc: export HANDOFF_SPEF = $(ECO_PORT_OUT)/views_SS.spef
$(ECO_HANDOFF)/arda_port_%.sdc: export HANDOFF_SLOW_LIBS = $(SLOW_LIB_FILES)
$(ECO_HANDOFF)/arda_port_%.sdc: export HANDOFF_FAST_LIBS = $(FAST_LIB_FILES)
$(ECO_HANDOFF)/arda_port_%.sdc: $(ECO_HANDOFF_WORK)/port.key flow/handoff/sdc.tcl constraints/arda_port_%.sdc
	@mkdir -p $(@D)
	HANDOFF_MODE=$* HANDOFF_SDC=constraints/arda_port_$*.sdc HANDOFF_OUT=$@.part \
		$(call layout,flow/handoff/sdc.tcl,$(ECO_HANDOFF_WORK)/arda_port_$*_sdc.json) \
		> $(ECO_HANDOFF_WORK)/arda_port_$*_sdc.log 2>&1
	mv $@.part $@

$(ECO_HANDOFF)/arda_mlse_%.sdc: export HANDOFF_DB = $(ECO_TOP_OUT)/final.odb
$(ECO_HANDOFF)/arda_mlse_%.sdc: export HANDOFF_SPEF = $(ECO_TOP_OUT)/final.spef
$(ECO_HANDOFF)/arda_mlse_%.sdc: export HANDOFF_SLOW_LIBS = $(call top_corner_libs,SS) $(ECO_HANDOFF)/arda_port_SS.lib
$(ECO_HANDOFF)/arda_mlse_%.sdc: export HANDOFF_FAST_LIBS = $(call top_corner_libs,FF) $(ECO_HANDOFF)/arda_port_FF.lib
$(ECO_HANDOFF)/arda_mlse_%.sdc: $(ECO_HANDOFF_WORK)/top.key flow/handoff/sdc.tcl constraints/arda_mlse_%.sdc \
		$(ECO_HANDOFF)/arda_port_SS.lib $(ECO_HANDOFF)/arda_port_FF.lib
	@mkdir -p $(@D)
	HANDOFF_MODE=$* HANDOFF_SDC=constraints/arda_mlse_$*.sdc HANDOFF_OUT=$@.part \
		$(call layout,flow/handoff/sdc.tcl,$(ECO_HANDOFF_WORK)/arda_mlse_$*_sdc.json) \
		> $(ECO_HANDOFF_WORK)/arda_mlse_$*_sdc.log 2>&1
	mv $@.part $@

$(ECO_HANDOFF)/arda_mlse.gds: $(ECO_HANDOFF_WORK)/top.key
	$(call handoff_copy,$(ECO_TOP_OUT)/final.gds)

$(ECO_HANDOFF)/arda_mlse.v: $(ECO_HANDOFF_WORK)/top.key
	$(call handoff_copy,$(ECO_TOP_OUT)/final.v)

$(ECO_HANDOFF)/arda_mlse.spef: $(ECO_HANDOFF_WORK)/top.key
	$(call handoff_copy,$(ECO_TOP_OUT)/final.spef)

$(ECO_HANDOFF)/arda_mlse.lef: $(ECO_HANDOFF_WORK)/top.key flow/top/abstract.tcl
	@mkdir -p $(@D)
	VIEW_DB=$(ECO_TOP_OUT)/final.odb VIEW_OUT=$@.part \
		$(call layout,flow/top/abstract.tcl) > $(ECO_HANDOFF_WORK)/arda_mlse_abstract.log 2>&1
	mv $@.part $@

$(ECO_HANDOFF)/arda_mlse_%.lib: export VIEW_CORNER = $*
$(ECO_HANDOFF)/arda_mlse_%.lib: export VIEW_LIB_FILES = $(call top_corner_libs,$*) $(ECO_HANDOFF)/arda_port_$*.lib
$(ECO_HANDOFF_WORK)/arda_mlse_views.sdc: $(TOP_FUNC_SDC)
	@mkdir -p $(@D)
	sed '/^set_driving_cell/d' $< > $@

$(ECO_HANDOFF)/arda_mlse_%.lib: export VIEW_SDC = $(ECO_HANDOFF_WORK)/arda_mlse_views.sdc
$(ECO_HANDOFF)/arda_mlse_%.lib: $(ECO_HANDOFF_WORK)/top.key flow/top/views.tcl $(ECO_HANDOFF_WORK)/arda_mlse_views.sdc \
		$(ECO_HANDOFF)/arda_port_%.lib
	VIEW_DB=$(ECO_TOP_OUT)/final.odb VIEW_SPEF=$(ECO_TOP_OUT)/final.spef VIEW_OUT=$@.part \
		$(call layout,flow/top/views.tcl) > $(ECO_HANDOFF_WORK)/arda_mlse_views_$*.log 2>&1
	mv $@.part $@

# One row a file, as in release 1.1's manifest, naming the ECO stage that wrote it.
ECO_HANDOFF_ROWS := \
	arda_port.gds,eco-port,flow/port/gds.py,$(ECO_PORT_OUT)/final.gds \
	arda_port.lef,eco-port-views,flow/port/abstract.tcl,$(ECO_PORT_OUT)/arda_port.lef \
	$(foreach corner,$(HANDOFF_CORNERS),arda_port_$(corner).lib,eco-port-views,flow/port/views.tcl,$(ECO_PORT_OUT)/arda_port_$(corner).lib) \
	$(foreach corner,$(HANDOFF_CORNERS),arda_port_$(corner).spef,eco-port-views,flow/port/views.tcl,$(ECO_PORT_OUT)/views_$(corner).spef) \
	arda_port.v,eco-port,flow/port/final.tcl,$(ECO_PORT_OUT)/final.v \
	$(foreach mode,$(HANDOFF_MODES),arda_port_$(mode).sdc,eco-handoff,flow/handoff/sdc.tcl,constraints/arda_port_$(mode).sdc) \
	arda_mlse.gds,eco-top,flow/eco.mk,$(ECO_TOP_OUT)/final.gds \
	arda_mlse.lef,eco-handoff,flow/top/abstract.tcl,$(ECO_TOP_OUT)/final.odb \
	$(foreach corner,$(HANDOFF_CORNERS),arda_mlse_$(corner).lib,eco-handoff,flow/top/views.tcl,$(ECO_TOP_OUT)/final.odb) \
	arda_mlse.spef,eco-top,flow/eco/top_eco.tcl,$(ECO_TOP_OUT)/final.spef \
	arda_mlse.v,eco-top,flow/eco/top_eco.tcl,$(ECO_TOP_OUT)/final.v \
	$(foreach mode,$(HANDOFF_MODES),arda_mlse_$(mode).sdc,eco-handoff,flow/handoff/sdc.tcl,constraints/arda_mlse_$(mode).sdc)
ECO_HANDOFF_FILES := $(foreach row,$(ECO_HANDOFF_ROWS),$(ECO_HANDOFF)/$(firstword $(subst $(comma), ,$(row))))

$(ECO_HANDOFF)/manifest.csv: $(ECO_HANDOFF_FILES) flow/handoff/manifest.py
	python3 flow/handoff/manifest.py --folder $(ECO_HANDOFF) $(foreach row,$(ECO_HANDOFF_ROWS),--row $(row)) --out $@

eco-handoff: $(ECO_HANDOFF)/manifest.csv

eco-check-handoff:
	$(MAKE) --no-print-directory check-handoff HANDOFF_CHECK_FOLDER=$(ECO_HANDOFF) HANDOFF_CHECK_LOGS=$(ECO_HANDOFF_WORK)/check
