source flow/port/common.tcl

# One corner a session, because a session with several corners gives every view the slow corner's
# clock to output.
set corner $::env(VIEW_CORNER)
read_db $build/placed.odb
foreach lib $::env(VIEW_LIB_FILES) {
    read_liberty $lib
}
read_sdc $::env(VIEW_SDC)
source $::env(SET_RC_TCL)
estimate_parasitics -placement

# TIMING VIEW
write_timing_model -library_name arda_port_$corner -cell_name arda_port $build/arda_port_$corner.lib
