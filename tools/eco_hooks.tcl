# Repair after an ECO: setup and hold of every endpoint, with the clock tree and every locked cell left where
# they are. Ends that meet the hold margin get no padding, since the start layout already keeps it in hand.
proc repair_eco_timing {setup_margin hold_margin} {
    set limits {-skip_cell_moves -skip_last_gasp -skip_placing_again -skip_gate_cloning -copy_registers off}
    repair_timing -setup -setup_margin $setup_margin {*}$limits
    repair_timing -hold -hold_margin $hold_margin -hold_missed_only -max_buffer_percent 1 {*}$limits
}

# Nets that an ECO changes keep their extracted wires only for the pins they had (STA-3192). The timer estimates
# the rest until the route and a new extraction.
proc allow_changed_parasitics {} {
    check_run -allow STA-3192
}
