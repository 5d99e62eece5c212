source [file dirname [info script]]/read.tcl
read_db $::env(TOP_OUT)/scan.odb
read_sdc $::env(TOP_SDC)
source $platform/setRC.tcl
set_routing_layers -signal M2-M7
# Long nets are estimated on M6 and M7, where the router takes them. The platform's average signal wire is about
# 2.6 times as resistive, and with it timing-driven placement put some 18,800 repeaters on die-crossing nets.
set_wire_rc -signal -layers {M6 M7}

# CELL CHOICE
# Placement repairs use RVT and LVT; SLVT is left to timing repair on failing paths.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* *_SL SDF* ICG* DHL* DLL* DFFHQx4* DFFLQx4* DFFASRHQN*}

# TIE CELLS
# The banks' unused write bits each get a tie cell of their own beside the pin, in the pin channels.
repair_tie_fanout -separation 0.5 TIELOx1_ASAP7_75t_L/L

# GLOBAL PLACEMENT
# The placer weights nets by timing but keeps none of its own buffers, and every repair gives slack beyond the
# target back for area: the placer's buffering for slew and load had put about 1,400 um2 of buffers on nets with
# hundreds of ps to spare, such as the request register's write data to its four banks.
set_opt_config -spend_slack 1
set start [clock seconds]
global_placement -timing_driven -keep_resize_below_overflow 0 -density 0.60 -random_seed 1
puts "global placement: [expr {[clock seconds] - $start}] s"

source [file dirname [info script]]/scan_stitch.tcl

# REPAIR
# scan_en is held by case analysis in both modes, so its tree is built with -case_ports.
estimate_parasitics -placement
repair_design -case_ports
repair_timing -setup

# LEGAL PLACEMENT
detailed_placement
check_placement
foreach net {VDD VSS} {
    check_power_grid -net $net -error_file $::env(TOP_OUT)/place_grid_$net.rpt
}
puts "placement: [expr {[clock seconds] - $start}] s"

write_db $::env(TOP_OUT)/placed.odb
write_def $::env(TOP_OUT)/placed.def

# TIMING AT SS
estimate_parasitics -placement
set reports $::env(TOP_OUT)/reports
file mkdir $reports
report_design_area > $reports/place_area.txt
report_checks -path_delay max -group_path_count 20 -format end > $reports/place_setup_ends.txt
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} > $reports/place_setup_paths.txt
report_checks -path_delay min -group_path_count 20 -format end > $reports/place_hold_ends.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/place_electrical.txt
puts "placed setup WNS [sta::format_time [sta::worst_slack_cmd max] 1] ps, TNS [sta::format_time [sta::total_negative_slack_cmd max] 1] ps"
puts "placed hold worst [sta::format_time [sta::worst_slack_cmd min] 1] ps"
