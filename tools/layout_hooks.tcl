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

# Messages that a session under its run record lets pass, as CODE or CODE:TEXT.
proc allow_messages {codes} {
    check_run -allow $codes
}

# Routing layers held for the given nets by the global and detailed routers; pin access may leave them.
proc keep_net_layers {nets layers} {
    set_net_routing -layers $layers [get_nets $nets]
}
