# Constraints and wire values of the stages after the tree.
set ::clock_tree_built 1
if {[info exists ::env(TOP_SHIFT_SDC)]} {
    # Both modes, each at SS and FF, so that repair sees shift-mode hold beside functional setup and hold. The scenes
    # come first, so that the port budgets of each mode find their reference registers in its own scenes.
    set_mode func
    set_mode shift
    define_scene ss -mode func -liberty $::env(TOP_LIBS)
    define_scene ff -mode func -liberty $::env(TOP_FAST_LIBS)
    define_scene ss_shift -mode shift -liberty $::env(TOP_LIBS)
    define_scene ff_shift -mode shift -liberty $::env(TOP_FAST_LIBS)
    read_sdc -mode func $::env(TOP_SDC)
    read_sdc -mode shift $::env(TOP_SHIFT_SDC)
    foreach mode {shift func} {
        set_mode $mode
        set_propagated_clock [all_clocks]
    }
    set scenes {ss ff ss_shift ff_shift}
} else {
    read_sdc $::env(TOP_SDC)
    set_propagated_clock [all_clocks]
    set scenes {ss ff}
}
source $platform/setRC.tcl
set_wire_rc -signal -layers {M6 M7}
set_wire_rc -clock -layer M5
set_routing_layers -signal M2-M7 -clock M6-M7
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* *_SL SDF* ICG* DHL* DLL* DFFHQx4* DFFLQx4* DFFASRHQN*}
# Hold cells keep a free site on each side: two HB4xp67 side by side left an M1 corner-spacing marker between their
# pins that no routing pass cleared.
set_placement_padding -masters {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R} \
    -left 1 -right 1
set reports $::env(TOP_OUT)/reports
file mkdir $reports

proc report_stage {stage} {
    foreach corner $::scenes {
        report_checks -scenes $corner -path_delay max -group_path_count 20 -format end > $::reports/${stage}_setup_$corner.txt
        report_checks -scenes $corner -path_delay min -group_path_count 20 -format end > $::reports/${stage}_hold_$corner.txt
        report_checks -scenes $corner -path_delay min -group_path_count 3 -fields {slew cap} \
            > $::reports/${stage}_hold_paths_$corner.txt
    }
    report_checks -scenes ss -path_delay max -group_path_count 5 -fields {slew cap fanout} > $::reports/${stage}_setup_paths.txt
    report_check_types -max_slew -max_capacitance -max_fanout -violators > $::reports/${stage}_electrical.txt
    foreach corner $::scenes {
        foreach {kind delay} {setup max hold min} {
            set worst [sta::worst_slack_scene [sta::find_scene $corner] $delay]
            set total [sta::total_negative_slack_scene_cmd [sta::find_scene $corner] $delay]
            puts "$stage $kind $corner WNS [sta::format_time $worst 1] ps, TNS [sta::format_time $total 1] ps"
        }
    }
}
