ECO_BUILD := $(BUILD)/eco
ECO_SRC := $(ECO_BUILD)/src

.PHONY: eco-source eco-top-synth eco-synth-check
eco-source: $(ECO_BUILD)/source.done
eco-top-synth: $(ECO_BUILD)/top/synth.v

# SOURCE
# The frozen folders are copied and the change's patches applied to the copy, each only where its file exists.
# A patch must apply exactly, without fuzz, or the build stops. The directed vectors are then written anew by
# the patched model's generator.
ECO_PATCHES := $(wildcard eco/rtl.patch eco/model.patch eco/tb.patch eco/rtl_1_3.patch eco/model_1_3.patch eco/tb_1_3.patch \
	eco/rtl_1_4.patch eco/tb_1_4.patch)
ECO_FROZEN := $(shell find rtl model tb tests/cases -type f ! -path '*/__pycache__/*' | sort)

$(ECO_BUILD)/source.key: $(ECO_FROZEN) $(ECO_PATCHES) eco/source.mk FORCE
	$(call stage_key,$(filter-out FORCE,$^),)

$(ECO_BUILD)/source.done: $(ECO_BUILD)/source.key
	rm -rf $(ECO_SRC) $@ && mkdir -p $(ECO_SRC)
	cp --parents $(ECO_FROZEN) $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do \
		patch -d $(ECO_SRC) -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch < $$patch || exit 1; \
	done
	PYTHONDONTWRITEBYTECODE=1 python3 $(ECO_SRC)/model/gen_cases.py --root $(ECO_SRC) > $(ECO_BUILD)/cases.log
	touch $@

# SYNTHESIS
# Each level is synthesized by the rules of its own flow, with the same script, constraints, libraries and
# settings, from another list of sources: $(call eco_port_synth,FOLDER,SOURCES) and the same for the top.
define eco_port_synth
$(1)/synth.key: $(2) tools/synth.tcl $$(PORT_FUNC_SDC) FORCE
	$$(call stage_key,$$(filter-out FORCE,$$^),$$(PORT_SYNTH_SETTINGS))

$(1)/synth.v: export SYNTH_TOP = $$(DESIGN_NAME)
$(1)/synth.v: export SYNTH_SOURCES = $(2)
$(1)/synth.v: export SYNTH_SDC = $$(PORT_FUNC_SDC)
$(1)/synth.v: export SYNTH_OUT = $(1)/synth
$(1)/synth.v: export SYNTH_LIBS = $$(SYNTH_LIB_FILES)
$(1)/synth.v: export SYNTH_LEFS = $$(SYNTH_LEF_FILES)
$(1)/synth.v: export SYNTH_DONT_USE = $$(DONT_USE_CELLS)
$(1)/synth.v: $(1)/synth.key
	rm -rf $(1)/synth && mkdir -p $(1)/synth
	$$(synthesize) > $(1)/synth/synth.log 2>&1
	cp $(1)/synth/$$(DESIGN_NAME).v $$@
endef

define eco_top_synth
$(1)/synth.key: $(2) tools/synth.tcl $$(TOP_FUNC_SDC) $$(TOP_EARLY_VIEWS) top-force
	$$(call top_key,$$(filter-out top-force $$(TOP_EARLY_VIEWS),$$^) $$(TOP_PORT_VIEWS),$$(TOP_SYNTH_SETTINGS))

$(1)/synth.v: export SYNTH_TOP = arda_mlse
$(1)/synth.v: export SYNTH_SOURCES = $(2)
$(1)/synth.v: export SYNTH_BLACKBOXES = arda_port
$(1)/synth.v: export SYNTH_SDC = $$(TOP_FUNC_SDC)
$(1)/synth.v: export SYNTH_OUT = $(1)/synth
$(1)/synth.v: export SYNTH_LIBS = $$(TOP_SYNTH_LIBS)
$(1)/synth.v: export SYNTH_MACRO_LIBS = $$(TOP_SRAM_LIB) $$(TOP_PORT_LIB)
$(1)/synth.v: export SYNTH_LEFS = $$(TOP_SYNTH_LEFS)
$(1)/synth.v: $(1)/synth.key
	rm -rf $(1)/synth && mkdir -p $(1)/synth
	$$(synthesize) > $(1)/synth/synth.log 2>&1
	cp $(1)/synth/arda_mlse.v $$@
	@grep -E '^(cells|registers|area) ' $(1)/synth/results.txt
endef

# The partition's sources are those of its design description, and the top's are the flow's list in the copy
# with the tie cell wrapper added.
ECO_PORT_RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("designs/arda_port_eco.json"))["files"]))')
ECO_TOP_RTL := $(patsubst rtl/%,$(ECO_SRC)/rtl/%,$(TOP_RTL) rtl/common/tie_cell.sv)

$(sort $(ECO_PORT_RTL) $(ECO_TOP_RTL)): $(ECO_BUILD)/source.done ;

$(eval $(call eco_top_synth,$(ECO_BUILD)/top,$(ECO_TOP_RTL)))

# CHECK OF THE RULES
# The same rules on the frozen sources must give release 1.1's netlists byte for byte.
$(eval $(call eco_port_synth,$(ECO_BUILD)/check/port,$(PORT_RTL)))
$(eval $(call eco_top_synth,$(ECO_BUILD)/check/top,$(TOP_RTL)))

eco-synth-check: $(ECO_BUILD)/check/port/synth.v $(ECO_BUILD)/check/top/synth.v
	cmp $(ECO_BUILD)/check/port/synth.v $(PORT_BUILD)/synth.v
	cmp $(ECO_BUILD)/check/top/synth.v $(TOP_BUILD)/synth.v
