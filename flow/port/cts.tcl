source flow/port/common.tcl
read_db $build/placed.odb
read_corners
read_constraints

# CLOCK GATES
# The gates lie inside the tree, so each takes a cell that passes the edge about as fast as the
# buffer level that it replaces: the datapath gate at the root and the small leaf gates become
# ICGx4 in SLVT, which keeps the clock pin load of the ICGx2, and the gates of whole words ICGx8DC.
set db [ord::get_db]
set swapped 0
foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {![regexp {\.u_icg$} $name] || [regexp {^u_clocking\.u_(rx|tx)_gate} $name]} {
        continue
    }
    set fanout [llength [get_pins -of_objects [get_nets -of_objects [get_pins $name/GCLK]] -filter "direction == input"]]
    set new_master ICGx4_ASAP7_75t_SL
    if {$fanout > 40 && $name ne "u_clocking.u_dp_gate.u_icg"} {
        set new_master ICGx8DC_ASAP7_75t_SL
    }
    $inst swapMaster [$db findMaster $new_master]
    incr swapped
}
puts "clock gates swapped: $swapped"
detailed_placement
check_placement

# CLOCK TREES
# The platform prices clock wires at 51 ohm/um, and the tree is routed on M5 at 19, so the estimate
# takes M5 and the tree needs fewer stages. Skew is bounded, because the port budgets at the
# boundary registers would pay for any skew spent on slack.
set_wire_rc -clock -layer M5
estimate_parasitics -placement
build_clock_trees $::env(CTS_BUF_CELLS) $::env(CTS_MAX_SKEW)
report_cts -out_file $build/cts_tree.rpt

# PORT BUDGETS
read_tree_constraints
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# REPAIR
repair_all_nets
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -max_buffer_percent 10
detailed_placement
check_placement
global_connect

# CLOCK REPORTS
estimate_parasitics -placement
source flow/port/clock_report.tcl
clock_report cts
source flow/port/gate_report.tcl
gate_report cts

# TIMING
source flow/port/timing_report.tcl
timing_report cts

# SAVE
save_stage cts
run_checks {placement power_grid clocked timed}
