source [file dirname [info script]]/read.tcl
read_db $::env(TOP_OUT)/groute.odb
source [file dirname [info script]]/timing.tcl

# DETAILED ROUTE
# Signals and clocks stay on M1 to M7; M8 and M9 carry only the supply mesh.
set start [clock seconds]
detailed_route -output_drc $reports/route_drc.rpt -bottom_routing_layer M1 -top_routing_layer M7 -verbose 1
puts "detailed route: [expr {[clock seconds] - $start}] s"

write_db $::env(TOP_OUT)/routed.odb
