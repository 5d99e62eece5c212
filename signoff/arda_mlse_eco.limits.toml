kind = "block"
kit = "asap7"
cells = 30000

[[corner]]
name = "SS"

[[corner]]
name = "TT"

[[corner]]
name = "FF"

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"

[power]
macro_mw.fakeram_256x128 = 5.0

[[timing.clock]]
name = ["core_clk*", "rx_clk*", "tx_clk*"]
modes = ["func"]
period_ns = 0.894
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = ["apb_clk*"]
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.300]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

[[timing.port]]
name = ["rx_data*"]
modes = ["func"]
input_ns = [0.030, 0.313]
against = "pin"

[[timing.port]]
name = ["tx_data*"]
modes = ["func"]
output_ns = [-0.020, 0.313]
against = "pin"

[[timing.port]]
name = ["apb_p*"]
modes = ["func"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[goal]]
figure = "bench_throughput_gbps"
min = 894.0

# The die of release 1.1: 758.244 x 401.460 um, from the partition outline, the bank band and channels of at most 12 um.
[[goal]]
figure = "die_area_um2"
max = 304405.0
