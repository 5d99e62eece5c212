# CLOCKS
# In shift mode scan_clk reaches every register through the test clock muxes, and the other clocks stop at them.
# The APB side of the register hub keeps apb_clk.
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

# SCAN, RECEIVE AND TRANSMIT
source /opt/signoff/sdc.tcl
set scan_inputs [get_ports {scan_in* rx_data*}]
set scan_outputs [get_ports {scan_out* tx_data*}]
set scan_outside [at_mean_arrival scan_clk]
set_input_delay {*}$scan_outside -max 5000 $scan_inputs
set_input_delay {*}$scan_outside -min 0 $scan_inputs
set_output_delay {*}$scan_outside -max 5000 $scan_outputs
set_output_delay {*}$scan_outside -min 0 $scan_outputs

# APB
set apb_inputs [get_ports {apb_presetn apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata*}]
set apb_outputs [get_ports {apb_prdata* apb_pready apb_pslverr}]
set apb_outside [at_mean_arrival apb_clk]
set_input_delay {*}$apb_outside -max 5000 $apb_inputs
set_input_delay {*}$apb_outside -min 0 $apb_inputs
set_output_delay {*}$apb_outside -max 5000 $apb_outputs
set_output_delay {*}$apb_outside -min 0 $apb_outputs

# APB CROSSINGS
# The request level and the command held beside it cross from apb_clk into the core side, which runs on scan_clk
# here. One period bounds their skew, and hold has no meaning across the domains.
set apb_to_core [get_cells {u_reg_hub.u_core_sync.meta* u_reg_hub.core_addr* u_reg_hub.core_wdata* u_reg_hub.core_write*}]
set_max_delay 10000 -ignore_clock_latency -from [get_clocks apb_clk] -to $apb_to_core
# Same crossing as above: no hold relation between apb_clk and scan_clk. The scan inputs of these flops keep theirs.
set_false_path -hold -from [get_clocks apb_clk] -to [get_pins -of_objects $apb_to_core -filter "name == D"]

# The acknowledge, active and core_ready levels and the held result cross back into apb_clk.
# One period bounds their skew, and hold has no meaning across the domains.
set core_to_apb [get_cells {u_reg_hub.u_apb_sync.meta* u_reg_hub.apb_prdata* u_reg_hub.apb_pslverr*}]
set_max_delay 10000 -ignore_clock_latency -from [get_clocks scan_clk] -to $core_to_apb
# Same crossing as above: no hold relation between scan_clk and apb_clk. The scan inputs of these flops keep theirs.
set_false_path -hold -from [get_clocks scan_clk] -to [get_pins -of_objects $core_to_apb -filter "name == D"]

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
