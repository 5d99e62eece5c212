source [file dirname [info script]]/read.tcl
read_db $::env(TOP_OUT)/groute.odb
source [file dirname [info script]]/timing.tcl

# DETAILED ROUTE
# Signals and clocks stay on M1 to M7; M8 and M9 carry only the supply mesh.
set start [clock seconds]
detailed_route -output_drc $reports/route_drc.rpt -bottom_routing_layer M1 -top_routing_layer M7 -verbose 1

# A second pass starts from the routed wires and clears the few markers that the first leaves.
set markers [regexp -all {violation type} [read [open $reports/route_drc.rpt]]]
if {$markers} {
    puts "$markers markers after the first pass"
    detailed_route -output_drc $reports/route_drc.rpt -bottom_routing_layer M1 -top_routing_layer M7 -verbose 1
}
puts "[regexp -all {violation type} [read [open $reports/route_drc.rpt]]] markers"
puts "detailed route: [expr {[clock seconds] - $start}] s"

write_db $::env(TOP_OUT)/routed.odb
