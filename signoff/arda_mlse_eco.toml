include = "signoff/arda_mlse_eco.limits.toml"
design = "designs/arda_mlse_eco.json"

patience = 4

# The power check's run and window; see POWER below.
[vars]
eco = "build/eco/top"
eco_port = "build/eco/port"
power_run = "test=workload,seed=1"
power_from = "measure_start_ns"
power_to = "measure_end_ns"

[files]
synth = "$eco/synth.v"
def = "$eco/final.def"
gds = "$eco/final.gds"

# FROZEN
# The ECO starts from release 1.1's routed top, which make rebuilds and compares with its committed hashes.
[frozen]
start = "build/top/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = ["spare_*_sdfhx1_*",
    "_19140_", "_19141_", "_19142_", "_19143_", "_19144_", "_19145_", "_19146_", "_19147_", "_19148_", "_19149_",
    "_19150_", "_19151_", "_19152_", "_19153_", "_19154_", "_19155_", "_19156_", "_19157_", "_19158_", "_19159_",
    "_19160_", "hold61828", "hold61836", "hold61842", "hold62520", "hold62523", "hold62524", "hold62525",
    "hold62532", "load_slew45148", "load_slew45150", "load_slew45153", "load_slew45155", "rebuffer50299",
    "rebuffer50300", "rebuffer50301", "rebuffer50302", "rebuffer50303", "rebuffer50307", "rebuffer50308",
    "rebuffer50309", "rebuffer50310", "rebuffer50313"]
reason = "spare flops stand on no clock; the removed gates are the old input cones of the hub's read data bits 16 to 23, left without a load when the patch rewired their D pins (make eco-top-dry lists them)"


# ECO BOUNDS
# Written before the first full round from the patch alone (make eco-top-dry: 68 cells added, 43 removed, 153 nets
# touched) and a trial of the spares alone on release 1.1's top (make eco-top-trial: 868 spare cells, 806 counted,
# 6,011 nets rerouted). Of the trial's nets, 5,949 are unchanged nets to which the router's incremental pass adds M1
# patches at pins, which release 1.1's final top lacks; the patch adds its own nets and one neighbour each. Hold
# repair may add two buffers at each of the eight endpoints that the patch changes. The partition of release 1.3 gives
# some input pins tighter slew limits than release 1.1's (293.8 against 312.4 ps at SS on one), so slew repair at the
# top buffers unchanged nets into partition pins. Its first round on that partition found 105 such nets, and the bound
# on added cells takes one buffer for each (952 + 105).
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_removed"
max = 43

[[goal]]
figure = "cells_added"
max = 1057

[[goal]]
figure = "nets_rerouted"
max = 6317

[[mode]]
name = "func"
sdc = ["constraints/arda_mlse_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/arda_mlse_shift.sdc"]

# PORT BUDGETS IN SHIFT MODE
# Shift runs every clock at 10 ns from the test pins, so the scan and APB ports get half the shift period.
[[timing.port]]
name = ["scan_in*", "scan_out*", "apb_p*"]
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

# The partition's timing view holds its receive and transmit arcs against its rx_clk and tx_clk pins, where rx_data is
# captured on the falling edge. In shift mode rx_data and tx_data keep their functional windows against rx_clk n and
# tx_clk n, as in the partition's own shift constraints. No register of the top runs on those clocks, so their mean
# arrival is their pin's.
[[timing.port]]
name = ["rx_data*"]
modes = ["shift"]
input_ns = [0.030, 0.313]

[[timing.port]]
name = ["tx_data*"]
modes = ["shift"]
output_ns = [-0.020, 0.313]

# Scan outputs also switch in func mode, where the tester does not sample them.
[[timing.port]]
name = ["scan_out*"]
modes = ["func"]
output_ns = [0.0, 0.1]

[[macro]]
name = "fakeram_256x128"
model = ["build/eco/src/rtl/macro/fakeram_256x128.sv"]

[[macro]]
name = "arda_port"
lef = "$eco_port/arda_port.lef"
gds = "$eco_port/final.gds"
lib = { slow = "$eco_port/arda_port_SS.lib", typical = "$eco_port/arda_port_TT.lib", fast = "$eco_port/arda_port_FF.lib" }

# The partitions' scan inputs are read only while scan_en is high. Stitching puts a segment of the top's flops
# ahead of each of them, where the RTL joins them to the scan_in ports, so the comparison in functional mode holds
# them at 0 like scan_en.
[[inserted]]
hold = { scan_en = 0, test_mode = 0, "u_port*/scan_in*" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by location after the first global placement"

# CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["u_reg_hub.apb_req", "u_reg_hub.core_ack", "u_reg_hub.core_active", "u_reg_hub.core_ready"]
reason = "the register hub's request level into the core side, and its acknowledge, active and ready levels back into the APB side, each through two flops"

[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["u_clock_root.u_core_reset_sync.meta"]
reason = "the core reset is an outside pin, synchronized by two flops in the root region"

[[crossing]]
scheme = "qualified"
from = ["u_reg_hub.cmd_write", "u_reg_hub.cmd_wdata", "u_reg_hub.cmd_addr"]
to = ["u_reg_hub.core_write", "u_reg_hub.core_wdata", "u_reg_hub.core_addr"]
reason = "the APB command, held while the request is open, and loaded on the core side only once the synchronized request level has changed"

[[crossing]]
scheme = "qualified"
from = ["u_reg_hub.result_error", "u_reg_hub.result_rdata"]
to = ["u_reg_hub.apb_pslverr", "u_reg_hub.apb_prdata"]
reason = "the core side's held result, loaded on the APB side only once the synchronized acknowledge level has changed"

[[crossing]]
scheme = "other"
from = ["rx_rst_n*", "tx_rst_n*"]
to = ["u_port*.rx_rst_n", "u_port*.tx_rst_n"]
reason = "the raw receive and transmit resets go to each partition's pins, where two flops on the free side of its receive and transmit gates synchronize them; the partition's own sign-off checks that structure"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches that the scan stitching puts where a chain changes clock domain"

# POWER
# Power is taken over the throughput window of the workload, not its fill and the idle tail after it. The idle-to-
# full-load ratio takes the idle run's window by -D power_run=test=idle,seed=2 -D power_from=idle_start_ns
# -D power_to=idle_end_ns.
[power]
workload = "$power_run"
from_ns = "$power_from"
to_ns = "$power_to"
