# ECO of release 1.2 on the routed databases of release 1.1.
ECO_BUILD := $(BUILD)/eco
# The ECO stages' own router procedures, apart from the hooks that release 1.1's stages read.
export ECO_HOOKS := tools/eco_hooks.tcl
# Release 1.1's stages keep their own thread count, which is one of their settings, so that the ECO's may differ
# without building them again. The ECO's stages run at eight threads, the count at which the recorded ECO'd
# layouts were made, since a route repeats exactly only at a fixed count.
ECO_THREADS ?= 8
ECO_PORT_BUILD := $(ECO_BUILD)/port
ECO_TOP_BUILD := $(ECO_BUILD)/top
ECO_TRIAL_BUILD := $(ECO_BUILD)/port_trial
SPARE_CELLS := SDFHx1_ASAP7_75t_R=1 INVx1_ASAP7_75t_R=2 NAND2x1_ASAP7_75t_R=2 NOR2x1_ASAP7_75t_R=2 \
	AOI21x1_ASAP7_75t_R=1 OAI21x1_ASAP7_75t_R=1 AO22x1_ASAP7_75t_R=1 XOR2x1_ASAP7_75t_R=1 BUFx2_ASAP7_75t_R=1 \
	TIEHIx1_ASAP7_75t_R=1
eco_comma := ,
eco_empty :=
eco_space := $(eco_empty) $(eco_empty)
SPARE_MIX := $(subst $(eco_space),$(eco_comma),$(strip $(SPARE_CELLS)))

.PHONY: eco-port-trial eco-spare-sites

# SPARE SITES
# Generated from release 1.1's final layouts and committed: every register of the partition within 30 um
# of a group, and every register of the top within 60 um.
ECO_TOP_REGIONS := hub=u_reg_hub root=u_clock_root $(foreach group,0 1 2 3 4 5 6 7,bank$(group)=u_bank_group$(group))
eco-spare-sites:
	python3 flow/eco/spare_sites.py --def $(PORT_BUILD)/final.def --distance 30 --mix $(SPARE_MIX) \
		--out eco/spares_port.txt
	python3 flow/eco/spare_sites.py --def $(TOP_BUILD)/final.def --distance 60 --pitch 4 --mix $(SPARE_MIX) \
		$(foreach region,$(ECO_TOP_REGIONS),--region $(region)) --out eco/spares_top.txt

# TRIAL
# The spares alone on release 1.1's partition, to count the nets that adding cells reroutes.
eco-port-trial: $(ECO_TRIAL_BUILD)/final.def

$(ECO_TRIAL_BUILD)/final.def: $(PORT_BUILD)/final.odb eco/spares_port.txt flow/eco/port_eco.tcl flow/eco/spares.tcl
	mkdir -p $(@D) && : > $(@D)/patch.tcl
	PORT_BUILD=$(@D) ECO_START=$(PORT_BUILD)/final.odb ECO_START_CHAINS=$(PORT_BUILD)/scan_chains.txt \
	ECO_PATCH=$(@D)/patch.tcl ECO_SPARES=eco/spares_port.txt PORT_SDC=$(PORT_FUNC_SDC) PORT_SHIFT_SDC=$(PORT_SHIFT_SDC) \
	$(call layout,flow/eco/port_eco.tcl,$(@D)/eco.json) > $(@D)/eco.log 2>&1

# PARTITION ECO
# The patch holds the input cones of the changed registers, taken from the resynthesized partition.
.PHONY: eco-port eco-port-views
eco-port: $(ECO_PORT_BUILD)/final.def $(ECO_PORT_BUILD)/final.gds eco-port-views

ECO_LEFS := $(SC_LEF)
$(ECO_PORT_BUILD)/patch.tcl: $(ECO_PORT_BUILD)/synth.v eco/port_changes.txt flow/eco/cone_patch.py
	python3 flow/eco/cone_patch.py --netlist $< --changes eco/port_changes.txt \
		$(foreach lef,$(ECO_LEFS),--lef $(lef)) --out $@ > $(ECO_PORT_BUILD)/patch.log
	@cat $(ECO_PORT_BUILD)/patch.log

ECO_PORT_SETTINGS := ECO_SLEW_MARGIN MIN_ROUTING_LAYER MAX_ROUTING_LAYER CLOCK_ROUTING_LAYERS ROUTING_ADJUSTMENT FILL_CELLS \
	ROUTE_SEED SETUP_MARGIN HOLD_MARGIN $(PORT_CORNER_SETTINGS)
$(ECO_PORT_BUILD)/eco.key: $(PORT_BUILD)/final.def $(PORT_BUILD)/scan_chains.txt $(ECO_PORT_BUILD)/patch.tcl \
		eco/spares_port.txt flow/eco/port_eco.tcl flow/eco/patch.tcl flow/eco/spares.tcl $(ECO_HOOKS) $(PORT_TIMED_SCRIPTS) FORCE
	$(call stage_key,$(filter-out FORCE,$^),$(ECO_PORT_SETTINGS))

$(ECO_PORT_BUILD)/final.def: $(ECO_PORT_BUILD)/eco.key
	PORT_BUILD=$(@D) ECO_START=$(PORT_BUILD)/final.odb ECO_START_CHAINS=$(PORT_BUILD)/scan_chains.txt \
	ECO_PATCH=$(@D)/patch.tcl ECO_SPARES=eco/spares_port.txt PORT_SDC=$(PORT_FUNC_SDC) PORT_SHIFT_SDC=$(PORT_SHIFT_SDC) \
	$(call layout,flow/eco/port_eco.tcl,$(@D)/eco.json) > $(@D)/eco.log 2>&1
	@grep -E '^(tree|eco) ' $(@D)/eco.log

$(ECO_PORT_BUILD)/final.odb: $(ECO_PORT_BUILD)/final.def ;

$(ECO_PORT_BUILD)/final.gds: $(ECO_PORT_BUILD)/final.def flow/port/gds.py
	python3 flow/port/gds.py --def $< --tech $(PLATFORM_DIR)/KLayout/asap7.lyt \
		$(foreach lef,$(TECH_LEF) $(SC_LEF),--lef $(lef)) $(foreach gds,$(PORT_GDS_FILES),--gds $(gds)) \
		--out $@ > $(ECO_PORT_BUILD)/gds.log 2>&1

# PARTITION VIEWS
# The same abstract and timing views as release 1.1's, from the ECO'd database.
ECO_PORT_VIEWS := $(ECO_PORT_BUILD)/arda_port.lef $(foreach corner,$(PORT_VIEW_CORNERS),$(ECO_PORT_BUILD)/arda_port_$(corner).lib)
eco-port-views: $(ECO_PORT_VIEWS)

$(ECO_PORT_BUILD)/views.sdc: $(PORT_FUNC_SDC)
	sed '/^set_driving_cell/d' $< > $@

$(ECO_PORT_BUILD)/arda_port.lef: $(ECO_PORT_BUILD)/final.odb flow/port/abstract.tcl
	PORT_BUILD=$(@D) $(call layout,flow/port/abstract.tcl,$(@D)/abstract.json) > $(@D)/abstract.log 2>&1

$(ECO_PORT_BUILD)/arda_port_%.lib: export VIEW_CORNER = $*
$(ECO_PORT_BUILD)/arda_port_%.lib: export VIEW_LIB_FILES = $(PORT_VIEW_LIBS_$*)
$(ECO_PORT_BUILD)/arda_port_%.lib: export VIEW_SDC = $(ECO_PORT_BUILD)/views.sdc
$(ECO_PORT_BUILD)/arda_port_%.lib: $(ECO_PORT_BUILD)/final.odb $(ECO_PORT_BUILD)/views.sdc flow/port/views.tcl
	PORT_BUILD=$(@D) $(call layout,flow/port/views.tcl) > $(@D)/views_$*.log 2>&1

# PATCH ALONE
# The patch without placement or routing, for the cells that it removes and the nets that it touches,
# from which the frozen check's bounds are derived before a full round.
.PHONY: eco-port-dry
eco-port-dry: $(ECO_PORT_BUILD)/patch.tcl
	mkdir -p $(ECO_BUILD)/port_dry
	ECO_PATCH_ONLY=1 PORT_BUILD=$(ECO_BUILD)/port_dry ECO_START=$(PORT_BUILD)/final.odb \
	ECO_START_CHAINS=$(PORT_BUILD)/scan_chains.txt ECO_PATCH=$< ECO_SPARES=eco/spares_port.txt \
	PORT_SDC=$(PORT_FUNC_SDC) PORT_SHIFT_SDC=$(PORT_SHIFT_SDC) \
	$(call layout,flow/eco/port_eco.tcl) > $(ECO_BUILD)/port_dry/eco.log 2>&1
	@grep -E '^eco' $(ECO_BUILD)/port_dry/eco.log

# TOP ECO
# The top takes the ECO'd partition's views and its own patch, the hub's read data bits of the revision.
.PHONY: eco-top eco-top-dry
eco-top: $(ECO_TOP_BUILD)/final.def $(ECO_TOP_BUILD)/final.gds eco-port-views

ECO_TOP_LEFS := $(SC_LEF) $(TOP_SRAM_LEF) $(ECO_PORT_BUILD)/arda_port.lef
$(ECO_TOP_BUILD)/patch.tcl: $(ECO_TOP_BUILD)/synth.v eco/top_changes.txt flow/eco/cone_patch.py $(ECO_PORT_BUILD)/arda_port.lef
	python3 flow/eco/cone_patch.py --netlist $< --changes eco/top_changes.txt \
		$(foreach lef,$(ECO_TOP_LEFS),--lef $(lef)) --out $@ > $(ECO_TOP_BUILD)/patch.log
	@cat $(ECO_TOP_BUILD)/patch.log

# The partition's views at the top carry the tree's insertion, as release 1.1's do.
ECO_TOP_TREE_LIB_SS := $(ECO_TOP_BUILD)/views/arda_port_SS.lib
ECO_TOP_TREE_LIB_FF := $(ECO_TOP_BUILD)/views/arda_port_FF.lib
$(ECO_TOP_TREE_LIB_SS): $(ECO_PORT_BUILD)/arda_port_SS.lib $(ECO_PORT_BUILD)/arda_port_FF.lib flow/top/port_tree.py
	mkdir -p $(@D)
	python3 flow/top/port_tree.py --lib $(ECO_PORT_BUILD)/arda_port_SS.lib --out $@ --tree-ps $(TOP_PORT_TREE_SS)
	python3 flow/top/port_tree.py --lib $(ECO_PORT_BUILD)/arda_port_FF.lib --out $(ECO_TOP_TREE_LIB_FF) \
		--tree-ps $(TOP_PORT_TREE_FF)

$(ECO_TOP_TREE_LIB_FF): $(ECO_TOP_TREE_LIB_SS) ;

ECO_TOP_LAYOUT := $(ECO_TOP_BUILD)/final.def eco-top-dry eco-top-trial
$(ECO_TOP_LAYOUT): private export PLATFORM_DIR := $(TOP_PLATFORM)
$(ECO_TOP_LAYOUT): private export TOP_PORT_LEF := $(ECO_PORT_BUILD)/arda_port.lef
$(ECO_TOP_LAYOUT): private export TOP_LIBS := $(call top_libs,RVT LVT SLVT) $(TOP_SRAM_LIB) $(ECO_TOP_TREE_LIB_SS)
$(ECO_TOP_LAYOUT): private export TOP_FAST_LIBS := $(call top_fast_libs,RVT LVT SLVT) $(TOP_SRAM_LIB) $(ECO_TOP_TREE_LIB_FF)
$(ECO_TOP_LAYOUT): private export TOP_SDC := $(TOP_FUNC_SDC)
$(ECO_TOP_LAYOUT): private export TOP_SHIFT_SDC := $(TOP_SHIFT_SDC)
$(ECO_TOP_LAYOUT): private export TOP_OUT := $(ECO_TOP_BUILD)
$(ECO_TOP_LAYOUT): private export THREADS := $(ECO_THREADS)
$(ECO_TOP_LAYOUT): private export ECO_START := $(TOP_BUILD)/final.odb
$(ECO_TOP_LAYOUT): private export ECO_PATCH := $(ECO_TOP_BUILD)/patch.tcl
$(ECO_TOP_LAYOUT): private export ECO_SPARES := eco/spares_top.txt
$(ECO_TOP_LAYOUT): private export ECO_HOLD_CELLS := eco/hold_cells_top.txt
$(ECO_TOP_LAYOUT): private export ECO_SETUP_MARGIN := 0
$(ECO_TOP_LAYOUT): private export ECO_HOLD_MARGIN := 0
$(ECO_TOP_LAYOUT): private export ECO_SLEW_MARGIN = $(ECO_TOP_SLEW_MARGIN)

eco-top-dry: $(ECO_TOP_BUILD)/patch.tcl $(ECO_TOP_TREE_LIB_SS)
	ECO_PATCH_ONLY=1 $(call layout,flow/eco/top_eco.tcl) > $(ECO_TOP_BUILD)/dry.log 2>&1
	@grep -E '^eco' $(ECO_TOP_BUILD)/dry.log

# Release 1.1's top repairs slew to 25 ps inside the limit.
ECO_TOP_SLEW_MARGIN := 25
ECO_TOP_SETTINGS := ECO_THREADS TOP_PORT_TREE_SS TOP_PORT_TREE_FF ECO_TOP_SLEW_MARGIN
$(ECO_TOP_BUILD)/eco.key: $(TOP_BUILD)/final.def $(ECO_TOP_BUILD)/patch.tcl $(ECO_TOP_TREE_LIB_SS) eco/spares_top.txt \
		eco/hold_cells_top.txt flow/eco/top_eco.tcl flow/eco/patch.tcl flow/eco/spares.tcl flow/top/read.tcl flow/top/timing.tcl \
		$(TOP_FUNC_SDC) $(TOP_SHIFT_SDC) $(LAYOUT_HOOKS) $(ECO_HOOKS) FORCE
	$(call stage_key,$(filter-out FORCE,$^),$(ECO_TOP_SETTINGS))

$(ECO_TOP_BUILD)/final.def: $(ECO_TOP_BUILD)/eco.key
	$(call layout,flow/eco/top_eco.tcl) > $(@D)/eco.log 2>&1
	@grep -E '^(eco|final|[0-9]+ markers)' $(@D)/eco.log

$(ECO_TOP_BUILD)/final.v $(ECO_TOP_BUILD)/final.spef $(ECO_TOP_BUILD)/final.odb: $(ECO_TOP_BUILD)/final.def ;

$(ECO_TOP_BUILD)/final.gds: $(ECO_TOP_BUILD)/final.def $(ECO_PORT_BUILD)/final.gds
	sed 's|<lef-files>.*</lef-files>|$(foreach lef,asap7_tech_1x_201209.lef asap7sc7p5t_28_R_1x_220121a.lef asap7sc7p5t_28_L_1x_220121a.lef asap7sc7p5t_28_SL_1x_220121a.lef fakeram_256x128.lef,<lef-files>$(abspath $(TOP_PLATFORM)/lef/$(lef))</lef-files>)<lef-files>$(abspath $(ECO_PORT_BUILD)/arda_port.lef)</lef-files>|' \
		$(TOP_PLATFORM)/KLayout/asap7.lyt > $(ECO_TOP_BUILD)/klayout.lyt
	GDS_ALLOW_EMPTY='fakeram_256x128' QT_QPA_PLATFORM=offscreen klayout -zz -rd design_name=arda_mlse \
		-rd in_def=$< -rd in_files="$(TOP_CELL_GDS) $(ECO_PORT_BUILD)/final.gds" -rd seal_file="" \
		-rd out_file=$@ -rd tech_file=$(ECO_TOP_BUILD)/klayout.lyt -rd layer_map="" \
		-r $(FLOW_HOME)/util/def2stream.py > $(ECO_TOP_BUILD)/gds.log 2>&1
	@grep -E 'ERROR|empty|Empty' $(ECO_TOP_BUILD)/gds.log | head -5

# TOP TRIAL
# The spares alone on release 1.1's top, to count the nets that adding cells reroutes.
.PHONY: eco-top-trial
ECO_TOP_TRIAL_BUILD := $(ECO_BUILD)/top_trial
eco-top-trial: $(ECO_TOP_TREE_LIB_SS)
	mkdir -p $(ECO_TOP_TRIAL_BUILD) && : > $(ECO_TOP_TRIAL_BUILD)/patch.tcl
	TOP_OUT=$(ECO_TOP_TRIAL_BUILD) ECO_PATCH=$(ECO_TOP_TRIAL_BUILD)/patch.tcl \
	$(call layout,flow/eco/top_eco.tcl) > $(ECO_TOP_TRIAL_BUILD)/eco.log 2>&1
	@grep -E '^(eco|final|[0-9]+ markers)' $(ECO_TOP_TRIAL_BUILD)/eco.log

# PICTURES
# Start cells grey, the patch's cells red and spare cells blue, each new cell marked a few pixels wide.
runs/eco_port.png: $(PORT_BUILD)/final.def $(ECO_PORT_BUILD)/final.def flow/eco/eco_picture.py
	python3 flow/eco/eco_picture.py --start $(PORT_BUILD)/final.def --final $(ECO_PORT_BUILD)/final.def \
		--um-per-pixel 0.2 --out $@

runs/eco_top.png: $(TOP_BUILD)/final.def $(ECO_TOP_BUILD)/final.def flow/eco/eco_picture.py
	python3 flow/eco/eco_picture.py --start $(TOP_BUILD)/final.def --final $(ECO_TOP_BUILD)/final.def \
		--um-per-pixel 1.0 --mark 3 --out $@
