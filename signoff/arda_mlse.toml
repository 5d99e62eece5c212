include = "signoff/arda_mlse.limits.toml"
design = "design.json"
patience = 4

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
# Shift runs every clock at 10 ns from the test pins, so each port gets half the shift period.
[[timing.port]]
name = ["scan_in*", "scan_out*", "rx_data*", "tx_data*", "apb_p*"]
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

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

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by location after the first global placement"


[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches that the scan stitching puts where a chain changes clock domain"

# POWER
# Power is taken over the throughput window of the workload, not its fill and the idle tail after it.
[power]
from_ns = "measure_start_ns"
to_ns = "measure_end_ns"
