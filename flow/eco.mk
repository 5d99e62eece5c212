# ECO of release 1.2 on the routed databases of release 1.1.
ECO_BUILD := $(BUILD)/eco
ECO_PORT_BUILD := $(ECO_BUILD)/port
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
eco-spare-sites:
	python3 flow/eco/spare_sites.py --def $(PORT_BUILD)/final.def --distance 30 --mix $(SPARE_MIX) \
		--out eco/spares_port.txt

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

ECO_PORT_SETTINGS := MIN_ROUTING_LAYER MAX_ROUTING_LAYER CLOCK_ROUTING_LAYERS ROUTING_ADJUSTMENT FILL_CELLS \
	ROUTE_SEED SETUP_MARGIN HOLD_MARGIN $(PORT_CORNER_SETTINGS)
$(ECO_PORT_BUILD)/eco.key: $(PORT_BUILD)/final.def $(PORT_BUILD)/scan_chains.txt $(ECO_PORT_BUILD)/patch.tcl \
		eco/spares_port.txt flow/eco/port_eco.tcl flow/eco/patch.tcl flow/eco/spares.tcl $(PORT_TIMED_SCRIPTS) FORCE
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
