source [file dirname [info script]]/read.tcl
read_db $::env(TOP_OUT)/repaired.odb
source [file dirname [info script]]/timing.tcl

# GLOBAL ROUTE
# The banks' pin channels and the mouths of the bank-bus channels are the crowded places, so the lower layers keep
# a quarter of their tracks in hand.
set_global_routing_layer_adjustment M2-M7 0.25
set start [clock seconds]
global_route -congestion_report_file $reports/groute_congestion.rpt -verbose
puts "global route: [expr {[clock seconds] - $start}] s"

estimate_parasitics -global_routing
report_stage groute

# REPAIR ON GLOBAL ROUTES
# Routed wires move hold at FF most, so hold is repaired again here, and the touched nets are routed again. The
# margin stays just under zero: at 2 ps the repair also padded every end that met hold narrowly, 3,337 cells for a
# worst slack that moved from 2.0 to 3.2 ps.
global_route -start_incremental
repair_design -case_ports -slew_margin 25
repair_timing -setup -setup_margin 0
unset_dont_use {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}
repair_timing -hold -hold_margin -0.1 -max_buffer_percent 30
detailed_placement
global_route -end_incremental -congestion_report_file $reports/groute_congestion_repair.rpt
global_connect

estimate_parasitics -global_routing
report_stage grepair
write_db $::env(TOP_OUT)/groute.odb
