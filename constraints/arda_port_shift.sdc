set period 10000

# CLOCKS
# In shift mode the top's root mux puts scan_clk on the core_clk pin, so both clocks below come from
# one test pin and are timed as one synchronous pair. Each change of domain along a chain has a
# lockup latch for the skew between them.
create_clock -name core_clk -period $period [get_ports core_clk]
create_clock -name scan_clk -period $period [get_ports scan_clk]
set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# MODE
# Shift mode: the rx and tx muxes pass scan_clk to the receive and transmit roots.
set_case_analysis 1 [get_ports test_mode]
# Scan enable is high: every scan flop takes SI and every clock gate is held open.
set_case_analysis 1 [get_ports scan_en]
# The muxes take scan_clk, so rx_clk and tx_clk reach no register; holding them keeps their ports
# out of the timing of this mode.
set_case_analysis 0 [get_ports {rx_clk tx_clk}]

# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# CORE INTERFACES
# The shares are those of functional mode, on the core_clk pin.
source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]
set outside [expr {0.65 * $period}]

set core_inputs [get_ports {core_rst_n port_enable bank_rd_data[*] cfg_req cfg_write cfg_addr[*] cfg_wdata[*] scan_in[*]}]
set_input_delay {*}$core -max $outside $core_inputs
set_input_delay {*}$core -min 30 $core_inputs

set core_outputs [get_ports {bank_wr_en bank_wr_addr[*] bank_wr_data[*] bank_rd_en bank_rd_addr[*] cfg_ack cfg_rdata[*] scan_out[*]}]
set_output_delay {*}$core -max $outside $core_outputs
set_output_delay {*}$core -min 0 $core_outputs

# RECEIVE AND TRANSMIT
# The receive and transmit registers run on scan_clk here, with the windows of functional mode,
# because rx_data is still captured on the falling edge.
set_input_delay -clock scan_clk -max 323 [get_ports {rx_data[*]}]
set_input_delay -clock scan_clk -min 20 [get_ports {rx_data[*]}]
set_output_delay -clock scan_clk -max 323 [get_ports {tx_data[*]}]
set_output_delay -clock scan_clk -min -20 [get_ports {tx_data[*]}]

# The raw resets enter two-flop synchronizers on the receive and transmit roots. Their delay only
# names the clock, and the bound below replaces it.
set_input_delay -clock scan_clk 0 [get_ports {rx_rst_n tx_rst_n}]
set_max_delay 894 -ignore_clock_latency -from [get_ports {rx_rst_n tx_rst_n}] -to [get_pins -hierarchical {*meta*/D}]
# The synchronizers settle whatever the arrival, so the raw resets have no hold check.
set_false_path -hold -from [get_ports {rx_rst_n tx_rst_n}]
