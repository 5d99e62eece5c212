export DESIGN_NAME = arda_port

# PLATFORM
export PLATFORM = asap7
export PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
export TECH_LEF = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
export SC_LEF = $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
asap7_libs = $(foreach vt,$(2),$(foreach group,AO_$(vt)_$(1)_nldm_211120.lib.gz INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
	OA_$(vt)_$(1)_nldm_211120.lib.gz SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz SEQ_$(vt)_$(1)_nldm_220123.lib,\
	$(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(group)))
export SLOW_LIB_FILES = $(call asap7_libs,SS,RVT LVT SLVT)
export TYPICAL_LIB_FILES = $(call asap7_libs,TT,RVT LVT SLVT)
export FAST_LIB_FILES = $(call asap7_libs,FF,RVT LVT SLVT)
export SET_RC_TCL = $(PLATFORM_DIR)/setRC.tcl
export MAKE_TRACKS = $(PLATFORM_DIR)/openRoad/make_tracks.tcl

# SYNTHESIS
# Synthesis maps to RVT and LVT, and SLVT comes only from timing repair.
export SYNTH_LIB_FILES = $(call asap7_libs,SS,RVT LVT)
export SYNTH_LEF_FILES = $(TECH_LEF) $(foreach vt,R L,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
# DFFHQx4 and the flops with asynchronous controls have no scan twin. Scan flops, clock gates and
# latches come only from the RTL's wrappers and the scan scripts.
export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQx4* DFFASRHQN* SDF* ICG* DHL* DLL*

# FLOORPLAN
# The 2:1 outline is sized from the synthesis so that the cells fill 52% of the core at start.
export DIE_AREA = 0 0 176.58 88.29
export CORE_AREA = 1.026 1.08 175.554 87.21
export CORE_UTILIZATION = 52
export PLACE_SITE = asap7sc7p5t

# KEEP-OUTS
# The margin between core and die stays free of cells, and no pin lies within 2 um of a corner.
export PIN_CORNER_KEEPOUT = 2

# PINS
# Spans are shares of the width, west to east. The inner edge (bank buses, core, register bus, test)
# lies at the bottom and the outer edge (receive, transmit) at the top.
export IO_PLACER_V = M5
export PIN_GROUPS = \
	bank_write:bottom:0.09:0.41:bank_wr_en,bank_wr_addr*,bank_wr_data* \
	core:bottom:0.43:0.57:core_clk,core_rst_n,port_enable,cfg_*,scan_clk,test_mode,scan_en,scan_in*,scan_out* \
	bank_read:bottom:0.59:0.91:bank_rd_en,bank_rd_addr*,bank_rd_data* \
	receive:top:0.04:0.46:rx_rst_n,rx_clk,rx_data* \
	transmit:top:0.54:0.96:tx_rst_n,tx_clk,tx_data*

# TAPS
export TAP_CELL_NAME = TAPCELL_ASAP7_75t_R
export TAP_DISTANCE = 25

# POWER GRID
export PDN_TCL = flow/port/pdn.tcl

# SCAN
# Chain 0 holds the receive domain and chain 1 the transmit domain, and the core flops are split
# between them by place.
export SCAN_CHAINS = 2
export SCAN_LOCKUP_CELL = DLLx1_ASAP7_75t_R

# PLACEMENT
export PLACE_DENSITY = 0.60
export PLACE_SEED = 1

# CLOCK TREE
# The tree takes LVT buffers, since SLVT is left to timing repair.
export CTS_BUF_CELLS = BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L
export CTS_MAX_SKEW = 30

# TIMING REPAIR
# Setup is repaired to 60 ps in hand. The datapath gate's faster cell brings the datapath's flops up to 41 ps
# ahead of the port registers, whose paths into the rewriter's flip windows kept 29 ps at a 10 ps margin.
export SETUP_MARGIN = 60
export HOLD_MARGIN = 10

# ROUTING
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6
export CLOCK_ROUTING_LAYERS = M5-M6
export ROUTING_ADJUSTMENT = 0.25
export ROUTE_SEED = 1

# FILL
# Each threshold voltage has its own fillers, so that every gap matches the implant beside it.
export FILL_CELLS = $(foreach vt,R L SL,$(foreach cell,FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10,\
	$(cell)_ASAP7_75t_$(vt)))

# ECO
# The routed layout gets a buffer at each data port that has none and its scan enable nets repaired
# for slew with a margin, since extraction reads these nets slower than the estimates.
export PORT_BUFFER_CELL = BUFx2_ASAP7_75t_R
export PORT_CLOCK_BUFFER_CELL = BUFx12f_ASAP7_75t_L
export ECO_SLEW_MARGIN = 20
