# Release 1.1's files held to their committed hashes, and the checks that judge the spare cells of the ECO'd levels.
RELEASE_HASHES ?= eco/release_1_1.sha256

.PHONY: release-1-1-check release-1-1-check-test check-layout-eco check-scan-port-eco check-scan-top-eco \
	check-spares-test

# RELEASE 1.1
# The check reads the build folder and builds nothing, so a missing file fails it.
release-1-1-check:
	python3 flow/release_hashes.py check --build $(BUILD) --hashes $(RELEASE_HASHES)

# The check's own test: copies of the build folder with one fault each.
release-1-1-check-test:
	@mkdir -p $(BUILD)/eco/check_hashes
	python3 tests/eco/bad_hashes.py --build $(BUILD) --hashes $(RELEASE_HASHES) --work $(BUILD)/eco/check_hashes

# LAYOUT CHECK OF A CHOSEN LAYOUT
# The partition's layout check on any placed or routed DEF, by default the ECO'd partition against release 1.1's
# floorplan, which the ECO keeps.
LAYOUT_CHECK_FLOORPLAN ?= $(PORT_BUILD)/floorplan.def
LAYOUT_CHECK_PLACED ?= $(BUILD)/eco/port/final.def
LAYOUT_CHECK_LIMITS ?= signoff/arda_port_eco.limits.toml

check-layout-eco:
	python3 flow/check_layout.py --settings flow/port/config.mk --limits $(LAYOUT_CHECK_LIMITS) \
		--floorplan $(LAYOUT_CHECK_FLOORPLAN) --placed $(LAYOUT_CHECK_PLACED) \
		$(foreach lef,$(TECH_LEF) $(SC_LEF),--lef $(lef))

# SCAN SHIFT OF THE ECO'D LEVELS
# The partition's ECO writes its chain record in the base flow's format. The top's ECO stitches no flop, so its
# chains are those of release 1.1's placement log, and the check fails if the ECO'd netlist differs from them. The
# results go to a folder of their own, so that release 1.1's stay.
SPARE_SCAN_PORT_NETLIST ?= $(BUILD)/eco/port/final.v
SPARE_SCAN_PORT_RECORD ?= $(BUILD)/eco/port/scan_chains.txt
SPARE_SCAN_TOP_NETLIST ?= $(BUILD)/eco/top/final.v
SPARE_SCAN_TOP_RECORD ?= $(TOP_BUILD)/place.log
SPARE_CHECKS_BUILD ?= $(BUILD)/eco/checks
spare_scan_settings = SCAN_PORT_NETLIST=$(SPARE_SCAN_PORT_NETLIST) SCAN_PORT_RECORD=$(SPARE_SCAN_PORT_RECORD) \
	SCAN_TOP_NETLIST=$(SPARE_SCAN_TOP_NETLIST) SCAN_TOP_RECORD=$(SPARE_SCAN_TOP_RECORD) CHECKS_BUILD=$(SPARE_CHECKS_BUILD)

check-scan-port-eco:
	$(MAKE) --no-print-directory check-scan-port $(spare_scan_settings)

check-scan-top-eco:
	$(MAKE) --no-print-directory check-scan-top $(spare_scan_settings)

# SPARE CELLS
# Both checks on copies of each level with a spare group added, tied and then with one fault each: by default on
# release 1.1's layouts, which have no spares, and through the SPARE_TEST settings on the ECO'd levels.
SPARE_TEST_PORT_NETLIST ?= $(PORT_BUILD)/final.v
SPARE_TEST_PORT_DEF ?= $(PORT_BUILD)/final.def
SPARE_TEST_PORT_RECORD ?= $(PORT_BUILD)/scan_chains.txt
SPARE_TEST_TOP_NETLIST ?= $(TOP_BUILD)/final.v
SPARE_TEST_TOP_RECORD ?= $(TOP_BUILD)/place.log
SPARE_TEST_WORK := $(BUILD)/eco/check_spares

check-spares-test:
	@mkdir -p $(SPARE_TEST_WORK)
	@status=0; \
	python3 tests/eco/spare_cells.py --level port --netlist $(SPARE_TEST_PORT_NETLIST) --def $(SPARE_TEST_PORT_DEF) \
		--record $(SPARE_TEST_PORT_RECORD) --floorplan $(PORT_BUILD)/floorplan.def --work $(SPARE_TEST_WORK) \
		--make THREADS=$(THREADS) || status=1; \
	python3 tests/eco/spare_cells.py --level top --netlist $(SPARE_TEST_TOP_NETLIST) --record $(SPARE_TEST_TOP_RECORD) \
		--work $(SPARE_TEST_WORK) --make THREADS=$(THREADS) SCAN_PORT_NETLIST=$(SPARE_TEST_PORT_NETLIST) \
		SCAN_PORT_RECORD=$(SPARE_TEST_PORT_RECORD) || status=1; \
	exit $$status
