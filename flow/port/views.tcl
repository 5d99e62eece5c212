source flow/port/common.tcl

# One corner a session, because a session with several corners gives every view the slow corner's
# clock to output.
set corner $::env(VIEW_CORNER)
read_db $build/final.odb
foreach lib $::env(VIEW_LIB_FILES) {
    read_liberty $lib
}
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $build/views_$corner.spef
read_spef $build/views_$corner.spef

# The port budgets count from the tree's mean arrival, as in the stages after the tree.
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]
report_clock_latency -digits 1

# TIMING VIEW
write_timing_model -library_name arda_port_$corner -cell_name arda_port $build/arda_port_$corner.lib
