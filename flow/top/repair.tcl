source [file dirname [info script]]/read.tcl
read_db $::env(TOP_OUT)/cts.odb
source [file dirname [info script]]/timing.tcl
estimate_parasitics -placement
report_stage tree

proc count_cells {} {
    return [llength [[ord::get_db_block] getInsts]]
}

# SETUP AT SS
set start [clock seconds]
set cells_before [count_cells]
repair_design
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
