source flow/port/common.tcl
read_db $build/placed.odb
read_corners
read_constraints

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

# TIMING
source flow/port/timing_report.tcl
timing_report cts

# SAVE
save_stage cts
run_checks {placement power_grid clocked timed}
