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
# Each interface takes its own span of its edge, with its pins spread evenly over the span on M5
# tracks and buses in bit order. The short edges face the neighbouring partitions' channels and
# carry no pins. Pins reach 0.24 um into the partition, so the top's wires can land on them.
set micron [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {double([$die dx]) / $micron}]
set die_height [expr {double([$die dy]) / $micron}]
set pin_layer [[ord::get_db_tech] findLayer $::env(IO_PLACER_V)]
lassign [[$block findTrackGrid $pin_layer] getGridPatternX 0] track_origin track_count track_step
set track_origin [expr {double($track_origin) / $micron}]
set track_step [expr {double($track_step) / $micron}]
set pin_width [expr {double([$pin_layer getWidth]) / $micron}]

foreach group $::env(PIN_GROUPS) {
    lassign [split $group :] interface edge start end patterns
    set names [port_names [split $patterns ,]]
    set first [expr {int(ceil(($start * $die_width - $track_origin) / $track_step))}]
    set last [expr {int(floor(($end * $die_width - $track_origin) / $track_step))}]
    set tracks [expr {$last - $first}]
    if {[llength $names] > $tracks} {
        error "pins: $interface has [llength $names] pins for $tracks tracks"
    }
    set y [expr {$edge eq "bottom" ? 0.12 : $die_height - 0.12}]
    set steps [expr {max(1, [llength $names] - 1)}]
    set index 0
    foreach name $names {
        set x [expr {$track_origin + ($first + $index * $tracks / $steps) * $track_step}]
        place_pin -pin_name $name -layer $::env(IO_PLACER_V) -location [list $x $y] -pin_size [list $pin_width 0.24]
        incr index
    }
    puts "pins: $interface, [llength $names] on the $edge edge from [format %.3f [expr {$start * $die_width}]] to [format %.3f [expr {$end * $die_width}]] um"
}

foreach clock {core_clk rx_clk tx_clk scan_clk} {
    [$block findBTerm $clock] setSigType CLOCK
}

# SAVE
save_stage floorplan
run_checks {power_grid}
