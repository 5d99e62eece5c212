kind = "block"
kit = "asap7"
cells = 56000

[[corner]]
name = "SS"

[[corner]]
name = "TT"

[[corner]]
name = "FF"

[limits]
ir_drop_pct = 1.0

[routing]
top_layer = "M6"

[[timing.clock]]
name = ["core_clk*", "rx_clk*", "tx_clk*"]
modes = ["func"]
period_ns = 0.894
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

# The partition outline of release 1.1: 176.58 x 88.29 um, 2:1, 52% utilization at the start of placement.
[[goal]]
figure = "die_area_um2"
max = 15591.0
