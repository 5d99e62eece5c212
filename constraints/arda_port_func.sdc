set period 894

# CLOCKS
create_clock -name core_clk -period $period [get_ports core_clk]
create_clock -name rx_clk -period $period [get_ports rx_clk]
create_clock -name tx_clk -period $period [get_ports tx_clk]
set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# MODE
# Functional mode: the rx and tx muxes pass rx_clk and tx_clk, and every scan flop takes D.
set_case_analysis 0 [get_ports test_mode]
# Scan enable is low in functional mode; the clock gates' test enables follow it.
set_case_analysis 0 [get_ports scan_en]
# The tester holds scan_clk low outside shift, and the muxes do not select it here.
set_case_analysis 0 [get_ports scan_clk]

# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# CORE INTERFACES
# Every core port is registered inside the partition and again at the top, at the band edge. The
# partition keeps 35% of the period on each side (clock to output and the wire to the pin, or the wire
# from the pin and setup), and the top gets 65% for the channel, its hold cells and the skew between
# the g_port and g_bank trunks. At least 30 ps of the top's clock to output and wire comes before a
# core input may change, and the top pads its own side for the outputs' hold.
source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]
set outside [expr {0.65 * $period}]

set core_inputs [get_ports {core_rst_n port_enable bank_rd_data[*] cfg_req cfg_write cfg_addr[*] cfg_wdata[*] scan_in[*]}]
set_input_delay {*}$core -max $outside $core_inputs
set_input_delay {*}$core -min 30 $core_inputs

set core_outputs [get_ports {bank_wr_en bank_wr_addr[*] bank_wr_data[*] bank_rd_en bank_rd_addr[*] cfg_ack cfg_rdata[*] scan_out[*]}]
set_output_delay {*}$core -max $outside $core_outputs
set_output_delay {*}$core -min 0 $core_outputs

# RECEIVE
# rx_data changes 30 to 313 ps after rx_clk at the die pins and is captured on the falling edge. The
# top's stubs and buffers on rx_clk and rx_data may differ by 10 ps, so the window is widened by that.
set_input_delay -clock rx_clk -max 323 [get_ports {rx_data[*]}]
set_input_delay -clock rx_clk -min 20 [get_ports {rx_data[*]}]

# rx_rst_n is raw and asynchronous, and enters a two-flop synchronizer on the receive root.
# The port has no timing of its own: the delay names its clock, and the bound below replaces it.
set_input_delay -clock rx_clk 0 [get_ports rx_rst_n]
set_max_delay $period -ignore_clock_latency -from [get_ports rx_rst_n] -to [get_pins -hierarchical {*meta*/D}]
# The synchronizer settles whatever the arrival, so the raw reset has no hold check.
set_false_path -hold -from [get_ports rx_rst_n]

# TRANSMIT
# tx_data must be valid 313 ps before tx_clk and held 20 ps after it at the die pins. The setup side
# keeps 10 ps for the top's stubs and buffers, which only add delay on the hold side.
set_output_delay -clock tx_clk -max 323 [get_ports {tx_data[*]}]
set_output_delay -clock tx_clk -min -20 [get_ports {tx_data[*]}]

# tx_rst_n is raw and asynchronous, and enters a two-flop synchronizer on the transmit root.
# The port has no timing of its own: the delay names its clock, and the bound below replaces it.
set_input_delay -clock tx_clk 0 [get_ports tx_rst_n]
set_max_delay $period -ignore_clock_latency -from [get_ports tx_rst_n] -to [get_pins -hierarchical {*meta*/D}]
# The synchronizer settles whatever the arrival, so the raw reset has no hold check.
set_false_path -hold -from [get_ports tx_rst_n]

# CROSSINGS
# The Gray write pointers, the writers' active flags, the port enable and the status bits cross
# between core_clk, rx_clk and tx_clk only into the first stage (meta) of a two-flop synchronizer.
# Their delay is held to one period without clock latency, so that no two bits of a Gray pointer
# arrive a cycle apart.
set first_stages [get_pins -hierarchical {*meta*/D}]
set_max_delay $period -ignore_clock_latency -from [get_clocks rx_clk] -to $first_stages
set_max_delay $period -ignore_clock_latency -from [get_clocks tx_clk] -to $first_stages
set_max_delay $period -ignore_clock_latency -from [get_clocks core_clk] -to $first_stages
# A synchronizer's first stage may go metastable by design, so these paths have no hold check.
set_false_path -hold -from [get_clocks {rx_clk tx_clk core_clk}] -to $first_stages

# The FIFO entries are read at least three writes behind the synchronized pointer, so the entry to
# read register paths are bounded like the pointers.
set rx_read [get_pins -hierarchical {*u_rx_fifo.rx_word*/D}]
set tx_read [get_pins -hierarchical {*u_tx_fifo.tx_data*/D}]
set_max_delay $period -ignore_clock_latency -from [get_clocks rx_clk] -to $rx_read
set_max_delay $period -ignore_clock_latency -from [get_clocks core_clk] -to $tx_read
# The reader never takes an entry in the cycle in which it is written, so these have no hold check.
set_false_path -hold -from [get_clocks rx_clk] -to $rx_read
set_false_path -hold -from [get_clocks core_clk] -to $tx_read
