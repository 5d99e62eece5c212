# CLOCKS
create_clock -name core_clk -period 894 [get_ports core_clk]
foreach n {0 1 2 3 4 5 6 7} {
    create_clock -name rx_clk$n -period 894 [get_ports rx_clk$n]
    create_clock -name tx_clk$n -period 894 [get_ports tx_clk$n]
}
create_clock -name apb_clk -period 10000 [get_ports apb_clk]

set_clock_uncertainty -setup 27 [get_clocks {core_clk rx_clk* tx_clk*}]
set_clock_uncertainty -hold 8 [get_clocks {core_clk rx_clk* tx_clk*}]
set_clock_uncertainty -setup 300 [get_clocks apb_clk]
set_clock_uncertainty -hold 8 [get_clocks apb_clk]

# MODE
# Functional mode: the test clock mux passes core_clk, and every clock gate follows its enable.
set_case_analysis 0 [get_ports test_mode]
# Functional mode: scan shifting is off.
set_case_analysis 0 [get_ports scan_en]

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

# RECEIVE
foreach n {0 1 2 3 4 5 6 7} {
    set_input_delay -clock rx_clk$n -max 313 [get_ports rx_data$n*]
    set_input_delay -clock rx_clk$n -min 30 [get_ports rx_data$n*]
}

# TRANSMIT
foreach n {0 1 2 3 4 5 6 7} {
    set_output_delay -clock tx_clk$n -max 313 [get_ports tx_data$n*]
    set_output_delay -clock tx_clk$n -min -20 [get_ports tx_data$n*]
}

# APB
source /opt/signoff/sdc.tcl
set apb_inputs [get_ports {apb_presetn apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata*}]
set apb_outputs [get_ports {apb_prdata* apb_pready apb_pslverr}]
set apb_outside [at_mean_arrival apb_clk]
set_input_delay {*}$apb_outside -max 5000 $apb_inputs
set_input_delay {*}$apb_outside -min 0 $apb_inputs
set_output_delay {*}$apb_outside -max 5000 $apb_outputs
set_output_delay {*}$apb_outside -min 0 $apb_outputs

# APB CROSSINGS
# The request level and the command held beside it cross into core_clk, where the request passes two synchronizer
# stages before the command is loaded. One core period bounds their skew, and hold has no meaning across the domains.
set apb_to_core [get_cells {u_reg_hub.u_core_sync.meta* u_reg_hub.core_addr* u_reg_hub.core_wdata* u_reg_hub.core_write*}]
set_max_delay 894 -ignore_clock_latency -from [get_clocks apb_clk] -to $apb_to_core
# Same crossing as above: no hold relation between apb_clk and core_clk. This includes the scan input of the first
# request synchronizer stage, where the lockup latch of chain 0 hands the APB side's last bit to the core side.
set_false_path -hold -from [get_clocks apb_clk] -to [get_pins -of_objects $apb_to_core -filter "name == D || name == SI"]

# The acknowledge, active and core_ready levels enter the APB synchronizer, and the result is held until the APB side
# has seen the acknowledge. One core period bounds their skew, and hold has no meaning across the domains.
set core_to_apb [get_cells {u_reg_hub.u_apb_sync.meta* u_reg_hub.apb_prdata* u_reg_hub.apb_pslverr*}]
set_max_delay 894 -ignore_clock_latency -from [get_clocks core_clk] -to $core_to_apb
# Same crossing as above: no hold relation between core_clk and apb_clk. The scan inputs of these flops keep theirs.
set_false_path -hold -from [get_clocks core_clk] -to [get_pins -of_objects $core_to_apb -filter "name == D"]

# RESETS
# core_rst_n is asynchronous to every clock and enters the two-flop reset synchronizer of the root region.
# One core period bounds the wire, and the synchronizer takes care of the sampling.
set_input_delay -clock core_clk 0 [get_ports core_rst_n]
set core_reset_sync [get_pins u_clock_root.u_core_reset_sync.meta*/D]
set_max_delay 894 -ignore_clock_latency -from [get_ports core_rst_n] -to $core_reset_sync
# Same reset as above: an asynchronous pin has no hold relation to core_clk.
set_false_path -hold -from [get_ports core_rst_n] -to $core_reset_sync

# The receive and transmit resets are asynchronous and enter each partition raw, where their synchronizers sit on
# the free side of the rx and tx gates. One period of their clock bounds the wire from the pin.
foreach n {0 1 2 3 4 5 6 7} {
    set_input_delay -clock rx_clk$n 0 [get_ports rx_rst_n$n]
    set_input_delay -clock tx_clk$n 0 [get_ports tx_rst_n$n]
}
set_max_delay 894 -ignore_clock_latency -from [get_ports {rx_rst_n* tx_rst_n*}]
# Same resets as above: an asynchronous pin has no hold relation to its clock.
set_false_path -hold -from [get_ports {rx_rst_n* tx_rst_n*}]

# TEST
# Functional mode: the tester holds scan_clk low.
set_case_analysis 0 [get_ports scan_clk]
# Functional mode: the tester holds the scan inputs low.
set_case_analysis 0 [get_ports scan_in*]
set core_outside [at_mean_arrival core_clk]
set_output_delay {*}$core_outside -max 100 [get_ports scan_out*]
set_output_delay {*}$core_outside -min 0 [get_ports scan_out*]
