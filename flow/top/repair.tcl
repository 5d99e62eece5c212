source [file dirname [info script]]/read.tcl
read_db $::env(TOP_OUT)/cts.odb
source [file dirname [info script]]/timing.tcl
estimate_parasitics -placement
report_stage tree

proc count_cells {} {
    return [llength [[ord::get_db_block] getInsts]]
}

# PORT BUFFERS
# Every port that switches meets a buffer or an inverter, so that the outside drives one known pin: rx_data and the
# raw resets went straight to the partitions' pins, and the APB and scan inputs to logic. The clock ports keep their
# trees, and outputs already leave from a buffer.
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set port_buffers 0
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {[$net getSigType] in {POWER GROUND} || [regexp {^(core_clk|apb_clk|scan_clk|rx_clk\d|tx_clk\d)$} [$bterm getName]]} {
        continue
    }
    set iterms [$net getITerms]
    if {![llength $iterms]} {
        continue
    }
    if {[$bterm getIoType] eq "OUTPUT"} {
        set ends [list [$net getFirstOutput]]
    } else {
        set ends $iterms
    }
    if {[llength $ends] == 1 && [regexp {^(BUF|INV)} [[[[lindex $ends 0] getInst] getMaster] getName]]} {
        continue
    }
    lassign [$bterm getFirstPinLocation] ok x y
    set x [expr {min(max($x, [$core xMin]), [$core xMax]) / double($micron)}]
    set y [expr {min(max($y, [$core yMin]), [$core yMax]) / double($micron)}]
    insert_buffer -net [$net getName] -buffer_cell BUFx2_ASAP7_75t_R -location [list $x $y] -buffer_name port_buffer \
        -net_name port_net
    incr port_buffers
}
# The buffer or inverter at each such pin, and the wire between them, are kept from the later repairs: a setup
# repair had taken the buffer of core_rst_n out again.
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {[$net getSigType] in {POWER GROUND} || [regexp {^(core_clk|apb_clk|scan_clk|rx_clk\d|tx_clk\d)$} [$bterm getName]]} {
        continue
    }
    set iterms [$net getITerms]
    if {[llength $iterms] == 1 && [regexp {^(BUF|INV)} [[[[lindex $iterms 0] getInst] getMaster] getName]]} {
        [[lindex $iterms 0] getInst] setDoNotTouch 1
        $net setDoNotTouch 1
    }
}
puts "repair: $port_buffers port buffers"

# SHIFT-MODE BALANCE OF THE REGISTER HUB'S APB SIDE
# In shift mode the hub's APB side takes scan_clk through its own test mux, nearly straight from the pin, while its
# core side takes it through the root mux and the core trunk, about 600 ps later at SS. Hold from the one side into the
# other would then need that much delay on data paths that functional mode bounds to one core period. Delay buffers
# ahead of the mux's scan_clk input bring the APB side to the core side instead; in functional mode scan_clk is
# held low and they carry nothing. The APB side is measured at its request flop, the core side at the request's
# first synchronizer stage, both at SS.
set hub_pad_cell BUFx2_ASAP7_75t_L
proc hub_shift_offset {} {
    set_mode shift
    estimate_parasitics -placement
    set apb [get_property [lindex [get_pins u_reg_hub.apb_req*/CLK] 0] arrival_max_rise]
    set core [get_property [lindex [get_pins u_reg_hub.u_core_sync.meta*/CLK] 0] arrival_max_rise]
    set_mode func
    return [expr {$core - $apb}]
}
set hub_pads 0
set offset [hub_shift_offset]
puts [format "hub: APB side %.1f ps before the core side in shift mode" $offset]
set mux [$block findInst u_reg_hub.u_apb_mux.u_mux]
lassign [$mux getLocation] mux_x mux_y
for {set round 0} {$round < 3 && $offset > 0} {incr round} {
    # One pad first gives its delay here; the rest of the round follows from it.
    set count 1
    if {$hub_pads} {
        set count [expr {int(floor($offset / $hub_pad_delay + 0.5))}]
    }
    set before $offset
    for {set k 0} {$k < $count} {incr k} {
        insert_buffer -load_pins [get_pins u_reg_hub.u_apb_mux.u_mux/B1] -buffer_cell $hub_pad_cell \
            -location [list [expr {double($mux_x) / $micron - 2.0}] [expr {double($mux_y) / $micron}]] \
            -buffer_name hub_scan_pad -net_name hub_scan_net
        incr hub_pads
    }
    set offset [hub_shift_offset]
    if {$round == 0} {
        set hub_pad_delay [expr {$before - $offset}]
    }
    puts [format "hub: %d pads, APB side %.1f ps before the core side" $hub_pads $offset]
}

# SETUP AT SS
set start [clock seconds]
set cells_before [count_cells]
# scan_en is held by case analysis in both modes, so its nets are repaired with -case_ports. Sign-off read a slew of
# 430 ps against 320 at the far end of the register hub's cfg_wdata flops on extracted wires where the placement's
# estimate had met it, so the slew keeps a margin here.
repair_design -case_ports -slew_margin 25
repair_timing -setup -setup_margin 0
set cells_setup [count_cells]

# HOLD AT SS AND FF
# The banks ask 50 ps of hold at every corner, and the delay cells that serve it best go on the R1 outputs, so the
# kit's HB cells are freed for this step alone.
unset_dont_use {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}
repair_timing -hold -hold_margin 2 -max_buffer_percent 30
set cells_hold [count_cells]
puts "repair: [expr {$cells_setup - $cells_before}] cells for setup, [expr {$cells_hold - $cells_setup}] for hold, [expr {[clock seconds] - $start}] s"

# LEGAL PLACEMENT
detailed_placement
check_placement
global_connect

estimate_parasitics -placement
report_stage repair
write_db $::env(TOP_OUT)/repaired.odb
write_def $::env(TOP_OUT)/repaired.def
