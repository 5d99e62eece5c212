# A layout session under its run record ends with the router's own checks of what it built
# (placement, power_grid, clocked, timed), and fails on any of them.
proc run_checks {checks} {
    check_run $checks
}

# Repair for slew, capacitance and fan-out on every net. The router leaves the nets of ports under
# case analysis alone unless told, and scan_en is such a port in functional mode.
proc repair_all_nets {} {
    repair_design -case_ports
}

# Clock trees from the given buffers. The tree builder trades skew for slack unless a bound holds
# it, and it copies clock gates unless told not to, which would leave the RTL's gates unmatched.
proc build_clock_trees {buffers max_skew} {
    clock_tree_synthesis -buf_list $buffers -max_skew $max_skew -no_gate_clones
}

# MESSAGES LET THROUGH
# A session under its run record stops at any message it would pass over. These let through the
# kit's known faults that the stages name where they call them.
proc allow_fast_view_arcs {} {
    check_run -allow STA-1122
}

proc allow_unfilled_density {} {
    check_run -allow DRT-9890
}

proc allow_first_scene {} {
    check_run -allow STA-1556
}

# The top's timing warns in every stage that a model cannot know whether a few of the partitions' input pins switch
# as one (STA-3792). It names pins of the partitions' timing views, never a constraint.
proc allow_partition_model_pins {} {
    check_run -allow STA-3792
}

# A session that reads every corner's libraries once, and names each scene's own, finds each cell in several of them
# (STA-9719). The scenes time each cell from their own library.
proc allow_corner_libraries {} {
    check_run -allow STA-9719
}

# A netlist linked from its own views names fill, decap and tap cells, which have a LEF but no Liberty.
proc allow_physical_cells {} {
    foreach kind {FILLER DECAP TAPCELL} {
        check_run -allow "ORD-2011:LEF master $kind"
    }
}

# Routing layers held for the given nets by the global and detailed routers; pin access may leave them.
proc keep_net_layers {nets layers} {
    set_net_routing -layers $layers [get_nets $nets]
}

# A script's own verdict, which the run record takes as one of its checks.
proc note_result {name passed text} {
    check_run -note [list $name [expr {$passed ? "pass" : "fail"}] $text]
}
