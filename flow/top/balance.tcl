source [file dirname [info script]]/read.tcl
read_db $::env(TOP_OUT)/routed.odb
source [file dirname [info script]]/timing.tcl
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
source [file dirname [info script]]/taps.tcl

# PLAN
# Pads to add (or, below zero, to take off) at each tap, from the extracted layout.
set plan {}
foreach {name count} [read [open $::env(TOP_OUT)/balance_plan.txt]] {
    dict set plan $name $count
}

# The trunk is held against the repairs, so it is freed for its own changes and held again afterwards.
set trunk_objects {}
foreach inst [$block getInsts] {
    if {[string match trunk_* [$inst getName]]} {
        lappend trunk_objects $inst
    }
}
foreach net [$block getNets] {
    if {[string match trunk_* [$net getName]]} {
        lappend trunk_objects $net
    }
}
foreach object $trunk_objects {
    $object setDoNotTouch 0
}

set added 0
set removed 0
set new_pads {}
dict for {name count} $plan {
    for {set k 0} {$k < $count} {incr k} {
        lappend new_pads [lindex [add_pad $name] 0]
        incr added
    }
    for {set k 0} {$k < -$count} {incr k} {
        if {![remove_pad $name]} {
            break
        }
        incr removed
    }
}
puts "balance: $added pads added, $removed removed"

# Only the new pads move into legal places; every other cell keeps its place and its wires.
set held {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && $inst ni $new_pads} {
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
foreach inst [$block getInsts] {
    if {[string match trunk_* [$inst getName]]} {
        $inst setDoNotTouch 1
    }
}
foreach net [$block getNets] {
    if {[string match trunk_* [$net getName]]} {
        $net setDoNotTouch 1
    }
}

# The trunk keeps its layers in the new route.
set trunk_nets {}
foreach net [$block getNets] {
    if {[$net getNonDefaultRule] ne "NULL"} {
        lappend trunk_nets [$net getName]
    }
}
keep_net_layers $trunk_nets M6-M7

# ROUTE AGAIN
source [file dirname [info script]]/reroute.tcl
reroute balance

write_db $::env(TOP_OUT)/balanced.odb
