source flow/port/common.tcl
read_db $build/eco.odb
read_corners
read_tree_constraints

# CHECKS
check_placement
global_connect

# SAVE
# The rule check of the routed layout meets the same unfilled M5 density limits as the route stage.
save_stage final
allow_unfilled_density
run_checks {placement power_grid routed route_violations}
