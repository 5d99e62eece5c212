source $::env(LAYOUT_HOOKS)

# TECHNOLOGY AND CELLS
set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}

# MACROS
read_lef $platform/lef/fakeram_256x128.lef
read_lef $::env(TOP_PORT_LEF)

# TIMING VIEWS
# The kit's cells come first, since the first library sets the units (ps, fF). From the clock tree on, the fast
# corner is loaded beside the slow one, so that hold is repaired at both.
if {[info exists ::env(TOP_SHIFT_SDC)]} {
    # Stages that repair in both modes read each library once; each scene of a mode and a corner names its own.
    foreach lib [concat $::env(TOP_LIBS) $::env(TOP_FAST_LIBS)] {
        read_liberty $lib
    }
} elseif {[info exists ::env(TOP_FAST_LIBS)]} {
    define_corners ss ff
    foreach lib $::env(TOP_LIBS) {
        read_liberty -corner ss $lib
    }
    foreach lib $::env(TOP_FAST_LIBS) {
        read_liberty -corner ff $lib
    }
} else {
    foreach lib $::env(TOP_LIBS) {
        read_liberty $lib
    }
}

# SUPPLY LAYERS
# The kit gives M8 and M9 no resistance, which the grid checks need; these are the extraction rules' values.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

set_thread_count $::env(THREADS)
