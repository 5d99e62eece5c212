# CLOCKS
# In shift mode scan_clk reaches every register through the test clock muxes, and the other clocks stop at them.
# The APB side of the register hub takes scan_clk through its own test mux too, so apb_clk reaches no register.
create_clock -name scan_clk -period 10000 [get_ports scan_clk]
create_clock -name core_clk -period 10000 [get_ports core_clk]
foreach n {0 1 2 3 4 5 6 7} {
    create_clock -name rx_clk$n -period 10000 [get_ports rx_clk$n]
    create_clock -name tx_clk$n -period 10000 [get_ports tx_clk$n]
}
create_clock -name apb_clk -period 10000 [get_ports apb_clk]

set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# MODE
# Shift mode: the test clock mux passes scan_clk.
set_case_analysis 1 [get_ports test_mode]
# Shift mode: every scan flop takes its scan input, and every clock gate is held open.
set_case_analysis 1 [get_ports scan_en]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x128]

# PORT DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]
set_load 5 [all_inputs]

# SCAN
source /opt/signoff/sdc.tcl
set scan_inputs [get_ports {scan_in*}]
set scan_outputs [get_ports {scan_out*}]
set scan_outside [at_mean_arrival scan_clk]
set_input_delay {*}$scan_outside -max 5000 $scan_inputs
set_input_delay {*}$scan_outside -min 0 $scan_inputs
set_output_delay {*}$scan_outside -max 5000 $scan_outputs
set_output_delay {*}$scan_outside -min 0 $scan_outputs

# RECEIVE AND TRANSMIT
# The partition's timing view holds its receive and transmit arcs against its rx_clk and tx_clk pins, where
# rx_data is captured on the falling edge. In shift mode rx_data and tx_data keep the functional windows against
# rx_clk n and tx_clk n, as in the partition's own shift constraints. No register of the top runs on those clocks,
# so their mean arrival is their pin's.
foreach n {0 1 2 3 4 5 6 7} {
    set rx_outside [at_mean_arrival rx_clk$n]
    set tx_outside [at_mean_arrival tx_clk$n]
    set_input_delay {*}$rx_outside -max 313 [get_ports rx_data$n*]
    set_input_delay {*}$rx_outside -min 30 [get_ports rx_data$n*]
    set_output_delay {*}$tx_outside -max 313 [get_ports tx_data$n*]
    set_output_delay {*}$tx_outside -min -20 [get_ports tx_data$n*]
}

# APB
# The register hub's APB side runs on scan_clk here, through its own test mux, so the APB ports count from scan_clk.
set apb_inputs [get_ports {apb_presetn apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata*}]
set apb_outputs [get_ports {apb_prdata* apb_pready apb_pslverr}]
set apb_outside [at_mean_arrival scan_clk]
set_input_delay {*}$apb_outside -max 5000 $apb_inputs
set_input_delay {*}$apb_outside -min 0 $apb_inputs
set_output_delay {*}$apb_outside -max 5000 $apb_outputs
set_output_delay {*}$apb_outside -min 0 $apb_outputs

# REGISTER HUB
# Both sides of the register hub run on scan_clk here, so its request and result paths are timed as paths within
# one clock, setup and hold, and need no exception.

# RESETS
# core_rst_n is asynchronous and enters the two-flop reset synchronizer of the root region.
set_input_delay -clock scan_clk 0 [get_ports core_rst_n]
set core_reset_sync [get_pins u_clock_root.u_core_reset_sync.meta*/D]
set_max_delay 10000 -ignore_clock_latency -from [get_ports core_rst_n] -to $core_reset_sync
# Same reset as above: an asynchronous pin has no hold relation to scan_clk.
set_false_path -hold -from [get_ports core_rst_n] -to $core_reset_sync

# The receive and transmit resets are asynchronous and enter each partition raw.
set_input_delay -clock scan_clk 0 [get_ports {rx_rst_n* tx_rst_n*}]
set_max_delay 10000 -ignore_clock_latency -from [get_ports {rx_rst_n* tx_rst_n*}]
# Same resets as above: an asynchronous pin has no hold relation to scan_clk.
set_false_path -hold -from [get_ports {rx_rst_n* tx_rst_n*}]
