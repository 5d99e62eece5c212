# Port partition: synthesis, floorplan, placement, views and checks.
include flow/port/config.mk

PORT_BUILD := $(BUILD)/port
export PORT_BUILD
export THREADS
PORT_RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("designs/arda_port.json"))["files"]))')
PORT_FUNC_SDC := constraints/arda_port_func.sdc
PORT_SHIFT_SDC := constraints/arda_port_shift.sdc

.PHONY: port-synth port-floorplan port-place port-cts port-route port-eco port-final port-views port-check port-equivalence \
	port-early FORCE
port-synth: $(PORT_BUILD)/synth.v
port-floorplan: $(PORT_BUILD)/floorplan.odb
port-place: $(PORT_BUILD)/placed.odb
port-cts: $(PORT_BUILD)/cts.odb
port-route: $(PORT_BUILD)/routed.odb
port-eco: $(PORT_BUILD)/eco.odb
port-final: $(PORT_BUILD)/final.def $(PORT_BUILD)/final.gds

# STAGE KEYS
# A stage runs again only when the content of its input files or the value of its settings
# changes: its key holds their hashes and is rewritten only then, and the stage depends on the key.
define stage_key
	@mkdir -p $(@D)
	@{ sha256sum $(1); printf '%s\n' $(foreach name,$(2),'$(name)=$($(name))'); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# SYNTHESIS
PORT_SYNTH_SETTINGS := SYNTH_LIB_FILES SYNTH_LEF_FILES DONT_USE_CELLS
$(PORT_BUILD)/synth.key: $(PORT_RTL) tools/synth.tcl $(PORT_FUNC_SDC) FORCE
	$(call stage_key,$(filter-out FORCE,$^),$(PORT_SYNTH_SETTINGS))

$(PORT_BUILD)/synth.v: export SYNTH_TOP = $(DESIGN_NAME)
$(PORT_BUILD)/synth.v: export SYNTH_SOURCES = $(PORT_RTL)
$(PORT_BUILD)/synth.v: export SYNTH_SDC = $(PORT_FUNC_SDC)
$(PORT_BUILD)/synth.v: export SYNTH_OUT = $(PORT_BUILD)/synth
$(PORT_BUILD)/synth.v: export SYNTH_LIBS = $(SYNTH_LIB_FILES)
$(PORT_BUILD)/synth.v: export SYNTH_LEFS = $(SYNTH_LEF_FILES)
$(PORT_BUILD)/synth.v: export SYNTH_DONT_USE = $(DONT_USE_CELLS)
$(PORT_BUILD)/synth.v: $(PORT_BUILD)/synth.key
	rm -rf $(PORT_BUILD)/synth && mkdir -p $(PORT_BUILD)/synth
	$(synthesize) > $(PORT_BUILD)/synth/synth.log 2>&1
	cp $(PORT_BUILD)/synth/$(DESIGN_NAME).v $@

# FLOORPLAN
PORT_FLOORPLAN_SETTINGS := DIE_AREA CORE_AREA PLACE_SITE PIN_CORNER_KEEPOUT \
	IO_PLACER_V PIN_GROUPS TAP_CELL_NAME TAP_DISTANCE MIN_ROUTING_LAYER MAX_ROUTING_LAYER \
	SLOW_LIB_FILES SC_LEF DONT_USE_CELLS
$(PORT_BUILD)/floorplan.key: $(PORT_BUILD)/synth.v flow/port/common.tcl flow/port/floorplan.tcl \
		flow/port/scan_swap.tcl $(PDN_TCL) $(PORT_FUNC_SDC) FORCE
	$(call stage_key,$(filter-out FORCE,$^),$(PORT_FLOORPLAN_SETTINGS))

$(PORT_BUILD)/floorplan.odb: $(PORT_BUILD)/floorplan.key
	SYNTH_NETLIST=$(PORT_BUILD)/synth.v PORT_SDC=$(PORT_FUNC_SDC) \
	$(call layout,flow/port/floorplan.tcl,$(PORT_BUILD)/floorplan.json) > $(PORT_BUILD)/floorplan.log 2>&1

# PLACEMENT
PORT_PLACE_SETTINGS := PLACE_DENSITY PLACE_SEED SCAN_CHAINS SCAN_LOCKUP_CELL SLOW_LIB_FILES DONT_USE_CELLS
$(PORT_BUILD)/place.key: $(PORT_BUILD)/floorplan.def flow/port/common.tcl flow/port/place.tcl \
		flow/port/scan_stitch.tcl $(PORT_FUNC_SDC) FORCE
	$(call stage_key,$(filter-out FORCE,$^),$(PORT_PLACE_SETTINGS))

$(PORT_BUILD)/floorplan.def: $(PORT_BUILD)/floorplan.odb ;

$(PORT_BUILD)/placed.odb: $(PORT_BUILD)/place.key
	PORT_SDC=$(PORT_FUNC_SDC) $(call layout,flow/port/place.tcl,$(PORT_BUILD)/place.json) > $(PORT_BUILD)/place.log 2>&1

$(PORT_BUILD)/placed.def: $(PORT_BUILD)/placed.odb ;

# CLOCK TREE
# From here on every stage times the functional and the shift constraints together.
PORT_CORNER_SETTINGS := SLOW_LIB_FILES FAST_LIB_FILES DONT_USE_CELLS
PORT_CTS_SETTINGS := CTS_BUF_CELLS CTS_MAX_SKEW SETUP_MARGIN HOLD_MARGIN $(PORT_CORNER_SETTINGS)
PORT_TIMED_SCRIPTS := flow/port/common.tcl flow/port/clock_report.tcl flow/port/timing_report.tcl \
	$(PORT_FUNC_SDC) $(PORT_SHIFT_SDC)
$(PORT_BUILD)/cts.key: $(PORT_BUILD)/placed.def flow/port/cts.tcl flow/port/gate_report.tcl $(PORT_TIMED_SCRIPTS) FORCE
	$(call stage_key,$(filter-out FORCE,$^),$(PORT_CTS_SETTINGS))

$(PORT_BUILD)/cts.odb: $(PORT_BUILD)/cts.key
	PORT_SDC=$(PORT_FUNC_SDC) PORT_SHIFT_SDC=$(PORT_SHIFT_SDC) \
	$(call layout,flow/port/cts.tcl,$(PORT_BUILD)/cts.json) > $(PORT_BUILD)/cts.log 2>&1
	@grep -E '^(tree|cts) ' $(PORT_BUILD)/cts.log

$(PORT_BUILD)/cts.def: $(PORT_BUILD)/cts.odb ;

# ROUTING
PORT_ROUTE_SETTINGS := MIN_ROUTING_LAYER MAX_ROUTING_LAYER CLOCK_ROUTING_LAYERS ROUTING_ADJUSTMENT FILL_CELLS \
	ROUTE_SEED SETUP_MARGIN HOLD_MARGIN $(PORT_CORNER_SETTINGS)
$(PORT_BUILD)/route.key: $(PORT_BUILD)/cts.def flow/port/route.tcl $(PORT_TIMED_SCRIPTS) FORCE
	$(call stage_key,$(filter-out FORCE,$^),$(PORT_ROUTE_SETTINGS))

$(PORT_BUILD)/routed.odb: $(PORT_BUILD)/route.key
	PORT_SDC=$(PORT_FUNC_SDC) PORT_SHIFT_SDC=$(PORT_SHIFT_SDC) \
	$(call layout,flow/port/route.tcl,$(PORT_BUILD)/route.json) > $(PORT_BUILD)/route.log 2>&1
	@grep -E '^(tree|groute|route) ' $(PORT_BUILD)/route.log

$(PORT_BUILD)/routed.def: $(PORT_BUILD)/routed.odb ;

# ECO
PORT_ECO_SETTINGS := PORT_BUFFER_CELL PORT_CLOCK_BUFFER_CELL ECO_SLEW_MARGIN $(PORT_ROUTE_SETTINGS)
$(PORT_BUILD)/eco.key: $(PORT_BUILD)/routed.def flow/port/eco.tcl $(PORT_TIMED_SCRIPTS) FORCE
	$(call stage_key,$(filter-out FORCE,$^),$(PORT_ECO_SETTINGS))

$(PORT_BUILD)/eco.odb: $(PORT_BUILD)/eco.key
	PORT_SDC=$(PORT_FUNC_SDC) PORT_SHIFT_SDC=$(PORT_SHIFT_SDC) \
	$(call layout,flow/port/eco.tcl,$(PORT_BUILD)/eco.json) > $(PORT_BUILD)/eco.log 2>&1
	@grep -E '^(tree|eco) ' $(PORT_BUILD)/eco.log

$(PORT_BUILD)/eco.def: $(PORT_BUILD)/eco.odb ;

# FINAL LAYOUT AND GDS
$(PORT_BUILD)/final.key: $(PORT_BUILD)/eco.def flow/port/final.tcl flow/port/common.tcl FORCE
	$(call stage_key,$(filter-out FORCE,$^),$(PORT_CORNER_SETTINGS))

$(PORT_BUILD)/final.def: $(PORT_BUILD)/final.key
	PORT_SDC=$(PORT_FUNC_SDC) PORT_SHIFT_SDC=$(PORT_SHIFT_SDC) \
	$(call layout,flow/port/final.tcl,$(PORT_BUILD)/final.json) > $(PORT_BUILD)/final.log 2>&1

$(PORT_BUILD)/final.odb: $(PORT_BUILD)/final.def ;

PORT_GDS_FILES := $(foreach vt,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
$(PORT_BUILD)/final.gds: $(PORT_BUILD)/final.def flow/port/gds.py
	python3 flow/port/gds.py --def $< --tech $(PLATFORM_DIR)/KLayout/asap7.lyt \
		$(foreach lef,$(TECH_LEF) $(SC_LEF),--lef $(lef)) $(foreach gds,$(PORT_GDS_FILES),--gds $(gds)) \
		--out $@ > $(PORT_BUILD)/gds.log 2>&1

# PICTURE
# The layout is drawn at 0.2 um a pixel, without fillers and supply wiring, and cut to 64 colours
# for the record.
runs/port_routed.png: $(PORT_BUILD)/final.def flow/port/picture.tcl
	PORT_PICTURE_DEF=$< PORT_PICTURE=$(PORT_BUILD)/routed.png QT_QPA_PLATFORM=offscreen \
		openroad -exit flow/port/picture.tcl > $(PORT_BUILD)/picture.log 2>&1
	magick $(PORT_BUILD)/routed.png -colors 64 $@

runs/port_placed.png: $(PORT_BUILD)/placed.def flow/port/picture.tcl
	PORT_PICTURE_DEF=$< PORT_PICTURE=$(PORT_BUILD)/placed.png QT_QPA_PLATFORM=offscreen \
		openroad -exit flow/port/picture.tcl > $(PORT_BUILD)/picture_placed.log 2>&1
	magick $(PORT_BUILD)/placed.png -colors 64 $@

# VIEWS FOR THE TOP
# The timing views come from the functional constraints without their driving cells, which the
# timing model would count into every arc, and each corner is written in a session of its own.
PORT_VIEW_CORNERS := SS TT FF
PORT_VIEW_LIBS_SS := $(SLOW_LIB_FILES)
PORT_VIEW_LIBS_TT := $(TYPICAL_LIB_FILES)
PORT_VIEW_LIBS_FF := $(FAST_LIB_FILES)
PORT_VIEWS := $(PORT_BUILD)/arda_port.lef $(foreach corner,$(PORT_VIEW_CORNERS),$(PORT_BUILD)/arda_port_$(corner).lib)
port-views: $(PORT_VIEWS)

$(PORT_BUILD)/views.sdc: $(PORT_FUNC_SDC)
	sed '/^set_driving_cell/d' $< > $@

$(PORT_BUILD)/arda_port.lef: $(PORT_BUILD)/final.odb flow/port/abstract.tcl
	$(call layout,flow/port/abstract.tcl,$(PORT_BUILD)/abstract.json) > $(PORT_BUILD)/abstract.log 2>&1

$(PORT_BUILD)/arda_port_%.lib: export VIEW_CORNER = $*
$(PORT_BUILD)/arda_port_%.lib: export VIEW_LIB_FILES = $(PORT_VIEW_LIBS_$*)
$(PORT_BUILD)/arda_port_%.lib: export VIEW_SDC = $(PORT_BUILD)/views.sdc
$(PORT_BUILD)/arda_port_%.lib: $(PORT_BUILD)/final.odb $(PORT_BUILD)/views.sdc flow/port/views.tcl
	$(call layout,flow/port/views.tcl) > $(PORT_BUILD)/views_$*.log 2>&1

# LAYOUT CHECK
port-check: $(PORT_BUILD)/floorplan.def $(PORT_BUILD)/placed.def
	python3 flow/check_layout.py --settings flow/port/config.mk --limits signoff/arda_port.limits.toml \
		--floorplan $(PORT_BUILD)/floorplan.def --placed $(PORT_BUILD)/placed.def \
		$(foreach lef,$(TECH_LEF) $(SC_LEF),--lef $(lef))

# EQUIVALENCE
# The placed netlist, with scan_en held low and the scan outputs taken off both sides, against the
# RTL. The proof runs in the real folder behind the build link, with its inputs one folder below.
PORT_EQUIVALENCE = $(realpath $(PORT_BUILD))/equivalence
$(PORT_BUILD)/equivalence.key: $(PORT_RTL) $(PORT_BUILD)/placed.v tools/port_equivalence.yaml FORCE
	$(call stage_key,$(filter-out FORCE,$^),SYNTH_LIB_FILES SLOW_LIB_FILES)

$(PORT_BUILD)/equivalence.pass: $(PORT_BUILD)/equivalence.key
	test -n "$(realpath $(PORT_BUILD))"
	rm -rf $(PORT_EQUIVALENCE) && mkdir -p $(PORT_EQUIVALENCE)/in
	$(call synthesis_reference,$(DESIGN_NAME),$(PORT_EQUIVALENCE)/in/reference.v,scan_out,$(SYNTH_LIB_FILES),$(PORT_RTL)) \
		> $(PORT_EQUIVALENCE)/reference.log 2>&1
	python3 flow/port/remove_ports.py $(PORT_BUILD)/placed.v $(PORT_EQUIVALENCE)/in/placed.v --port scan_out
	cp -r $(PORT_BUILD)/synth/stages $(PORT_EQUIVALENCE)/in/stages
	$(call equivalence_job,tools/port_equivalence.yaml,$(SLOW_LIB_FILES),$(PORT_EQUIVALENCE)/job.yaml)
	$(call equivalence,$(PORT_EQUIVALENCE),job.yaml,$@.new)
	mv $@.new $@

port-equivalence: $(PORT_BUILD)/equivalence.pass

# EARLY SIGN-OFF
port-early: $(PORT_BUILD)/placed.def
	signoff run signoff/arda_port.toml --early $(PORT_BUILD)/placed.def
