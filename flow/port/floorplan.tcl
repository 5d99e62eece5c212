source flow/port/common.tcl
read_design $::env(SYNTH_NETLIST)

# OUTLINE
initialize_floorplan -die_area $::env(DIE_AREA) -core_area $::env(CORE_AREA) -site $::env(PLACE_SITE)
source $::env(MAKE_TRACKS)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# SCAN FLOPS
# The constraints are read after the swap, because it makes new instances.
source flow/port/scan_swap.tcl
read_constraints

# START UTILIZATION
set block [ord::get_db_block]
set cell_area 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight]}]
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy]}]
puts [format "start utilization: %.2f%% of %.0f um2" [expr {100.0 * $cell_area / $core_area}] \
    [expr {$core_area / [$block getDbUnitsPerMicron] ** 2}]]

# TAPS
tapcell -distance $::env(TAP_DISTANCE) -tapcell_master $::env(TAP_CELL_NAME) -endcap_master $::env(TAP_CELL_NAME)

# POWER GRID
source $::env(PDN_TCL)

# PINS
# Each interface takes its own span of its edge, with buses in bit order.
set die_width [expr {double([[$block getDieArea] dx]) / [$block getDbUnitsPerMicron]}]
foreach group $::env(PIN_GROUPS) {
    lassign [split $group :] interface edge start end patterns
    set names [port_names [split $patterns ,]]
    set span [format "%s:%.3f-%.3f" $edge [expr {$start * $die_width}] [expr {$end * $die_width}]]
    set_io_pin_constraint -region $span -pin_names $names
    set_io_pin_constraint -group -order -pin_names $names
    puts "pins: $interface, [llength $names] on $span"
}
# The short edges face the neighbouring partitions' channels and carry no pins. Pins reach 0.24 um
# into the partition, so the top's wires can land on them from either side.
set_pin_length -ver_length 0.24
place_pins -hor_layers $::env(IO_PLACER_H) -ver_layers $::env(IO_PLACER_V) -exclude left:* -exclude right:* \
    -corner_avoidance $::env(PIN_CORNER_KEEPOUT) -min_distance 2 -min_distance_in_tracks

# SAVE
save_stage floorplan
