# The partition of release 1.4 and the top's ECO on release 1.1's routed top.
ECO_BUILD := $(BUILD)/eco
# The ECO stages' own router procedures, apart from the hooks that release 1.1's stages read.
export ECO_HOOKS := tools/eco_hooks.tcl
# Release 1.1's stages keep their own thread count, which is one of their settings, so that the ECO's may differ
# without building them again. The ECO's stages run at eight threads, the count at which the recorded ECO'd
# layouts were made, since a route repeats exactly only at a fixed count.
ECO_THREADS ?= 8
ECO_PORT_BUILD := $(ECO_BUILD)/port
ECO_TOP_BUILD := $(ECO_BUILD)/top
SPARE_CELLS := SDFHx1_ASAP7_75t_R=1 INVx1_ASAP7_75t_R=2 NAND2x1_ASAP7_75t_R=2 NOR2x1_ASAP7_75t_R=2 \
	AOI21x1_ASAP7_75t_R=1 OAI21x1_ASAP7_75t_R=1 AO22x1_ASAP7_75t_R=1 XOR2x1_ASAP7_75t_R=1 BUFx2_ASAP7_75t_R=1 \
	TIEHIx1_ASAP7_75t_R=1
eco_comma := ,
eco_empty :=
eco_space := $(eco_empty) $(eco_empty)
SPARE_MIX := $(subst $(eco_space),$(eco_comma),$(strip $(SPARE_CELLS)))

.PHONY: eco-spare-sites

# SPARE SITES
# Generated from release 1.1's final layouts and committed: every register of the partition within 30 um
# of a group, and every register of the top within 60 um.
ECO_TOP_REGIONS := hub=u_reg_hub root=u_clock_root $(foreach group,0 1 2 3 4 5 6 7,bank$(group)=u_bank_group$(group))
eco-spare-sites:
	python3 flow/eco/spare_sites.py --def $(PORT_BUILD)/final.def --distance 30 --mix $(SPARE_MIX) \
		--out eco/spares_port.txt
	python3 flow/eco/spare_sites.py --def $(TOP_BUILD)/final.def --distance 60 --pitch 4 --mix $(SPARE_MIX) \
		$(foreach region,$(ECO_TOP_REGIONS),--region $(region)) --out eco/spares_top.txt

# PARTITION
# Releases 1.3 and 1.4 change the rewriter's key compare and windows, which an ECO of release 1.2's partition would
# take only by unstitching hundreds of scan flops and removing clock gates of its tree, so the partition is laid out
# anew from the patched copy. The partition's own flow runs with release 1.1's settings, floorplan and pins, in a
# folder of its own, and the top's ECO takes its views. Release 1.2's ECO of the partition (flow/eco/port_eco.tcl with eco/port_changes.txt and
# eco/spares_port.txt) is no longer run; it runs at commit e94c823.
ECO_PORT_FLOW = $(MAKE) --no-print-directory PORT_BUILD=$(ECO_PORT_BUILD) PORT_RTL="$(ECO_PORT_RTL)"
.PHONY: eco-port eco-port-views eco-port-check eco-port-equivalence eco-port-abstract
eco-port: eco-source
	$(ECO_PORT_FLOW) port-final port-views

# The top's ECO keeps release 1.1's routed top, which holds only while the abstract is release 1.1's.
ECO_ABSTRACT ?= $(ECO_PORT_BUILD)/arda_port.lef
eco-port-abstract:
	cmp $(PORT_BUILD)/arda_port.lef $(ECO_ABSTRACT) && echo "abstract of the new partition equals release 1.1's: pass"

eco-port-views: eco-port

eco-port-check: eco-source
	$(ECO_PORT_FLOW) port-check

eco-port-equivalence: eco-source
	$(ECO_PORT_FLOW) port-equivalence

# TOP ECO
# The top takes the new partition's views and its own patch of release 1.2, the hub's read data bits of the revision.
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
# The partition as the routed picture of its own flow. At the top, start cells grey, the patch's cells red and
# spare cells blue, each new cell marked a few pixels wide.
runs/port_1_4.png: $(ECO_PORT_BUILD)/final.def flow/port/picture.tcl
	PORT_PICTURE_DEF=$< PORT_PICTURE=$(ECO_PORT_BUILD)/routed.png QT_QPA_PLATFORM=offscreen \
		openroad -exit flow/port/picture.tcl > $(ECO_PORT_BUILD)/picture.log 2>&1
	magick $(ECO_PORT_BUILD)/routed.png -colors 64 $@

runs/eco_top.png: $(TOP_BUILD)/final.def $(ECO_TOP_BUILD)/final.def flow/eco/eco_picture.py
	python3 flow/eco/eco_picture.py --start $(TOP_BUILD)/final.def --final $(ECO_TOP_BUILD)/final.def \
		--um-per-pixel 1.0 --mark 3 --out $@
