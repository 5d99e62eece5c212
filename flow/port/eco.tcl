source flow/port/common.tcl
read_db $build/routed.odb
read_corners
read_tree_constraints
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock $::env(CLOCK_ROUTING_LAYERS)
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) $::env(ROUTING_ADJUSTMENT)
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $build/eco_before.spef
read_spef $build/eco_before.spef

set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set before {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}
remove_fillers
global_route -start_incremental

# PORT BUFFERS
# Every port that switches meets a buffer or an inverter inside the partition, so the top drives
# one known pin. The functional clock ports keep their trees, and unread inputs have no load.
# scan_clk is a clock only in shift mode, where it meets the receive and transmit muxes at both
# ends of the partition. Its buffer is a clock buffer, because a BUFx2 there added 60 ps to the
# shift-mode insertion at SS.
set clock_ports {core_clk rx_clk tx_clk}
set core [$block getCoreArea]
set row_low [expr {double([$core yMin]) / $micron + 0.5}]
set row_high [expr {double([$core yMax]) / $micron - 0.5}]
set port_buffers 0
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {[$net getSigType] in {POWER GROUND} || [$bterm getName] in $clock_ports} {
        continue
    }
    set iterms [$net getITerms]
    if {![llength $iterms]} {
        continue
    }
    # An input must feed one buffer or inverter alone, and an output must be driven by one.
    if {[$bterm getIoType] eq "OUTPUT"} {
        set ends [list [$net getFirstOutput]]
    } else {
        set ends $iterms
    }
    set first_master [[[lindex $ends 0] getInst] getMaster]
    if {[llength $ends] == 1 && [regexp {^(BUF|INV)} [$first_master getName]]} {
        continue
    }
    lassign [$bterm getFirstPinLocation] ok x y
    set x [expr {double($x) / $micron}]
    set y [expr {min(max(double($y) / $micron, $row_low), $row_high)}]
    set cell [expr {[$bterm getSigType] eq "CLOCK" ? $::env(PORT_CLOCK_BUFFER_CELL) : $::env(PORT_BUFFER_CELL)}]
    insert_buffer -net [$net getName] -buffer_cell $cell -location [list $x $y] -buffer_name port_buffer \
        -net_name port_net
    incr port_buffers
}
puts "eco: $port_buffers port buffers"

# The buffer on scan_clk delays the receive and transmit roots in shift mode, so hold is repaired
# again, now on extracted wires, to the flow's margin.
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -max_buffer_percent 1

# SCAN ENABLE SLEW
# Case analysis holds scan_en constant in both modes, so repair does not see the slew of the nets
# behind it, while sign-off reads them at SS. The functional mode lets scan_en switch for the repair.
unset_case_analysis [get_ports scan_en]
report_check_types -max_slew -max_capacitance -violators > $build/eco_electrical_before.rpt
repair_design -slew_margin $::env(ECO_SLEW_MARGIN)
report_check_types -max_slew -max_capacitance -violators > $build/eco_electrical_after.rpt
set_case_analysis 0 [get_ports scan_en]

# LEGALIZATION AND NETS TO ROUTE AGAIN
detailed_placement
check_placement
global_connect
set changed {}
foreach inst [$block getInsts] {
    set state [list [[$inst getMaster] getName] {*}[$inst getLocation]]
    set name [$inst getName]
    if {![dict exists $before $name] || [dict get $before $name] ne $state} {
        lappend changed $inst
    }
}
set rerouted {}
foreach inst $changed {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || [$net getName] in $rerouted} {
            continue
        }
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
        lappend rerouted [$net getName]
    }
}
puts "eco: [llength $changed] cells new, moved or resized, [llength $rerouted] nets routed again"
global_route -end_incremental -congestion_report_file $build/eco_congestion.rpt -verbose

# FILL AND DETAILED ROUTE
filler_placement $::env(FILL_CELLS)
global_connect
check_placement
allow_unfilled_density
detailed_route -output_drc $build/eco_drc.rpt -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
    -top_routing_layer $::env(MAX_ROUTING_LAYER) -or_seed $::env(ROUTE_SEED)

# SAVE
save_stage eco

# TIMING ON EXTRACTED WIRES
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $build/eco.spef
read_spef $build/eco.spef
source flow/port/clock_report.tcl
source flow/port/timing_report.tcl
clock_report eco
timing_report eco
unset_case_analysis [get_ports scan_en]
report_check_types -max_slew -max_capacitance -violators > $build/eco_electrical_routed.rpt
set_case_analysis 0 [get_ports scan_en]
run_checks {placement power_grid routed route_violations clocked timed}
