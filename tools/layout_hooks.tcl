# A layout session under its run record ends with the router's own checks of what it built
# (placement, power_grid, clocked, timed), and fails on any of them.
proc run_checks {checks} {
    check_run $checks
}
