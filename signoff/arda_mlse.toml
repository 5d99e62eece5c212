include = "signoff/arda_mlse.limits.toml"
design = "design.json"

patience = 4

# The power check's run and window; see POWER below.
[vars]
power_run = "test=workload,seed=1"
power_from = "measure_start_ns"
power_to = "measure_end_ns"

[files]
synth = "build/top/synth.v"
def = "build/top/final.def"
gds = "build/top/final.gds"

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
model = ["rtl/macro/fakeram_256x128.sv"]

[[macro]]
name = "arda_port"
lef = "build/port/arda_port.lef"
gds = "build/port/final.gds"
lib = { slow = "build/port/arda_port_SS.lib", typical = "build/port/arda_port_TT.lib", fast = "build/port/arda_port_FF.lib" }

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
