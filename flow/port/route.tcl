source flow/port/common.tcl
read_db $build/cts.odb
read_corners
read_tree_constraints

# LAYERS
# Signals route on M2 to M6, and the tree's upper nets on M5 and M6, where the estimate put them.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock $::env(CLOCK_ROUTING_LAYERS)
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) $::env(ROUTING_ADJUSTMENT)

# GLOBAL ROUTE
global_route -congestion_report_file $build/groute_congestion.rpt -verbose

# REPAIR ON GLOBAL ROUTES
estimate_parasitics -global_routing
source flow/port/timing_report.tcl
timing_report groute_before
global_route -start_incremental
repair_all_nets
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -max_buffer_percent 10
detailed_placement
check_placement
global_connect
global_route -end_incremental -congestion_report_file $build/groute_congestion.rpt -verbose

estimate_parasitics -global_routing
source flow/port/clock_report.tcl
clock_report groute
timing_report groute
save_stage groute

# FILL
# Fillers and decaps go in ahead of detailed routing, so the router sees their shapes.
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

# DETAILED ROUTE
# The technology LEF states density limits on M5, which neither the router nor any later stage
# fills for. The kit gives no fill shapes for them.
allow_unfilled_density
detailed_route -output_drc $build/route_drc.rpt -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
    -top_routing_layer $::env(MAX_ROUTING_LAYER) -or_seed $::env(ROUTE_SEED)

# SAVE
# The database is written before extraction, which drops the router's patches.
save_stage routed

# TIMING ON EXTRACTED WIRES
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $build/routed.spef
read_spef $build/routed.spef
clock_report route
timing_report route
run_checks {placement power_grid routed route_violations clocked timed}
