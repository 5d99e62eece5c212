source flow/port/common.tcl
read_design $build/floorplan.odb
read_constraints

# GLOBAL PLACEMENT
global_placement -timing_driven -density $::env(PLACE_DENSITY) -random_seed $::env(PLACE_SEED)

# SCAN CHAINS
# The stitching reads slack to choose the flops at the scan pins. The lockup latches are new cells
# and take their supplies from the grid's connection rules.
estimate_parasitics -placement
source flow/port/scan_stitch.tcl
global_connect

# REPAIR AND LEGALIZATION
# The repair covers scan_en too, which case analysis holds in this mode.
estimate_parasitics -placement
repair_all_nets
detailed_placement
check_placement

# TIMING
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 10 -sort_by_slack -fields {slew cap fanout} -digits 1 \
    > $build/place_setup.rpt
report_checks -path_delay max -group_path_count 100 -sort_by_slack -format end -digits 1 > $build/place_setup_ends.rpt
report_checks -path_delay min -group_path_count 10 -sort_by_slack -digits 1 > $build/place_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/place_electrical.rpt
check_setup -verbose > $build/place_check_setup.rpt
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_design_area

# SAVE
save_stage placed
run_checks {placement power_grid clocked timed}
