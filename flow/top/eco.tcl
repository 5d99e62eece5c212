source [file dirname [info script]]/read.tcl
read_db $::env(TOP_OUT)/balanced.odb
source [file dirname [info script]]/timing.tcl
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# HOLD ON EXTRACTED WIRES
# The taps' pads change after routing, and routed wires move hold most at FF, so hold is repaired once more here, in
# both modes at SS and FF, on the extracted layout. In shift mode the register hub's APB side lies within a few tens
# of ps of its core side, and both directions between them are timed as paths within scan_clk.
set_extraction_rules_file $platform/rcx_patterns.rules
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(TOP_OUT)/eco_before.spef
read_spef $::env(TOP_OUT)/eco_before.spef
report_stage eco_before

set before {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] 1
}
# The trunk keeps its cells, and its nets keep their layers in the new route.
foreach inst [$block getInsts] {
    if {[string match trunk_* [$inst getName]]} {
        $inst setDoNotTouch 1
    }
}
set trunk_nets {}
foreach net [$block getNets] {
    if {[string match trunk_* [$net getName]]} {
        $net setDoNotTouch 1
    }
    if {[$net getNonDefaultRule] ne "NULL"} {
        lappend trunk_nets [$net getName]
    }
}
keep_net_layers $trunk_nets M6-M7
unset_dont_use {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}
repair_timing -hold -hold_margin 5 -max_buffer_percent 5
set new_cells {}
foreach inst [$block getInsts] {
    if {![dict exists $before [$inst getName]]} {
        lappend new_cells $inst
    }
}
puts "eco: [llength $new_cells] hold cells"

# Only the new cells move into legal places.
set held {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && $inst ni $new_cells} {
        $inst setPlacementStatus LOCKED
        lappend held $inst
    }
}
detailed_placement
foreach inst $held {
    $inst setPlacementStatus PLACED
}
check_placement
global_connect

# ROUTE AGAIN
source [file dirname [info script]]/reroute.tcl
reroute eco

write_db $::env(TOP_OUT)/eco.odb
