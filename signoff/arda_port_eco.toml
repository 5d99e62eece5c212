include = "signoff/arda_port_eco.limits.toml"
design = "designs/arda_port_eco.json"

# The whole run at 61,000 cells takes longer than the tools' default time-outs allow.
patience = 2

# The power check's run and window; see POWER below.
[vars]
eco = "build/eco/port"
power_run = "test=workload,seed=1"
power_from = "measure_start_ns"
power_to = "measure_end_ns"

[files]
synth = "$eco/synth.v"
def = "$eco/final.def"
gds = "$eco/final.gds"

# LAYOUT
# The partition of release 1.4 is a new run of the partition's flow on the patched copy, with release 1.1's
# floorplan, pins and settings, so no part of release 1.1's layout is held frozen. Its abstract equals release 1.1's
# byte for byte, which keeps the top's ECO on release 1.1's routed top.

[[mode]]
name = "func"
sdc = ["constraints/arda_port_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/arda_port_shift.sdc"]

# PORT BUDGETS
# The partition's receive and transmit pins take the top's budgets less 10 ps of wire on each side of the
# channel. Every other port is registered at both ends, and the top takes 65% of the period outside it.
[[timing.port]]
name = ["rx_data*"]
input_ns = [0.020, 0.323]
against = "pin"

[[timing.port]]
name = ["tx_data*"]
output_ns = [-0.020, 0.323]
against = "pin"

[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.030, 0.581]
output_ns = [0.0, 0.581]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.030, 6.5]
output_ns = [0.0, 6.5]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["u_clocking.port_enable_q", "u_clocking.rx_gate_en", "u_clocking.tx_gate_en", "u_rx_fifo.wgray", "u_tx_fifo.running", "u_tx_fifo.wgray", "u_tx_fifo.wr_active"]
reason = "port enable into the receive and transmit domains, gate and reader states into the core status, and the FIFOs' Gray write pointers and writer-active levels, each through two flops"

[[crossing]]
scheme = "reset"
from = ["rx_rst_n"]
to = ["u_clocking.u_rx_reset.meta"]
reason = "the receive reset is an outside pin, synchronized by two flops on the free side of the receive gate"

[[crossing]]
scheme = "reset"
from = ["tx_rst_n"]
to = ["u_clocking.u_tx_reset.meta"]
reason = "the transmit reset is an outside pin, synchronized by two flops on the free side of the transmit gate"

[[crossing]]
scheme = "reset"
from = ["u_clocking.core_rst_n_q"]
to = ["u_clocking.u_rx_core_reset.meta", "u_clocking.u_tx_core_reset.meta"]
reason = "the registered core reset, synchronized by two flops into the receive and transmit roots, where it holds the gates open and restarts the held-reset windows"

[[crossing]]
scheme = "reset"
from = ["u_clocking.u_rx_reset.rst_n_out", "u_clocking.u_tx_reset.rst_n_out", "u_rx_fifo.wr_active"]
reason = "synchronized reset levels of the receive and transmit domains, and the receive writer's active level, taken into the core domain through two flops for status and the reader's restart"

[[crossing]]
scheme = "qualified"
from = ["u_rx_fifo.entry"]
to = ["u_rx_fifo.rx_word"]
reason = "receive FIFO words, read only at entries that the synchronized Gray write pointer has passed, at least two cycles after their write"

[[crossing]]
scheme = "qualified"
from = ["u_tx_fifo.entry"]
to = ["u_tx_fifo.tx_data"]
reason = "transmit FIFO words, read only at entries that the synchronized Gray write pointer has passed, at least two cycles after their write"

[[macro]]
name = "fakeram_256x128"
model = ["build/eco/src/rtl/macro/fakeram_256x128.sv"]

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches that the scan stitching puts where a chain changes clock domain"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by location after the first global placement"

[[allow]]
what = "unread_input"
names = ["cfg_wdata[29]", "cfg_wdata[30]"]
reason = "no port register has bits 29 and 30 (interface specification, port register map), so synthesis removes their boundary flops"

# POWER
# Power is taken over the throughput window of the workload, not its fill and the idle tail after it. The idle-to-
# full-load ratio takes the idle run's window by -D power_run=test=idle,seed=2 -D power_from=idle_start_ns
# -D power_to=idle_end_ns.
[power]
workload = "$power_run"
from_ns = "$power_from"
to_ns = "$power_to"
