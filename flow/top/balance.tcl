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
# The whole layout is routed again from a fresh global route, which takes under a minute: the router's incremental
# mode on the routed database left some 1,700 M1 spacing markers in places that the change never touched. A marker
# that stays after a second pass is cleared by moving the cells of its nets beside it to a place with a free site on
# each side, and routing again: abutting hold cells (HB4xp67) left an M1 corner-spacing marker between their pins.
proc route_all {} {
    foreach net [$::block getNets] {
        if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    set_global_routing_layer_adjustment M2-M7 0.25
    global_route -congestion_report_file $::reports/balance_congestion.rpt
    set report $::reports/balance_drc.rpt
    detailed_route -output_drc $report -bottom_routing_layer M1 -top_routing_layer M7 -verbose 1
    if {[regexp -all {violation type} [read [open $report]]]} {
        detailed_route -output_drc $report -bottom_routing_layer M1 -top_routing_layer M7 -verbose 1
    }
}

proc markers {file} {
    set found {}
    set text [read [open $file]]
    foreach {match names x0 y0 x1 y1} [regexp -all -inline {srcs: ([^\n]*)\n\s*bbox = \( *([\d.]+), ([\d.]+) *\) - \( *([\d.]+), ([\d.]+) *\)} $text] {
        set nets {}
        foreach {all name} [regexp -all -inline {net:(\S+)} $names] {
            set net [$::block findNet $name]
            if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
                lappend nets $net
            }
        }
        lappend found [list $nets $x0 $y0 $x1 $y1]
    }
    return $found
}

set start [clock seconds]
route_all
for {set round 0} {$round < 2} {incr round} {
    set found [markers $reports/balance_drc.rpt]
    if {![llength $found] || [llength $found] > 10} {
        break
    }
    set moved {}
    foreach marker $found {
        lassign $marker marker_nets x0 y0 x1 y1
        foreach net $marker_nets {
            foreach iterm [$net getITerms] {
                set box [[$iterm getInst] getBBox]
                if {[$box xMin] < ($x1 + 0.5) * $dbu && [$box xMax] > ($x0 - 0.5) * $dbu && \
                        [$box yMin] < ($y1 + 0.5) * $dbu && [$box yMax] > ($y0 - 0.5) * $dbu} {
                    lappend moved [$iterm getInst]
                }
            }
        }
    }
    set moved [lsort -unique $moved]
    puts "balance: [llength $found] markers, [llength $moved] cells beside them move"
    set held {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED" && $inst ni $moved} {
            $inst setPlacementStatus LOCKED
            lappend held $inst
        }
    }
    set_placement_padding -instances [lmap inst $moved {get_cells [$inst getName]}] -left 1 -right 1
    detailed_placement
    foreach inst $held {
        $inst setPlacementStatus PLACED
    }
    route_all
}
puts "[regexp -all {violation type} [read [open $reports/balance_drc.rpt]]] markers"
puts "balance route: [expr {[clock seconds] - $start}] s"

write_db $::env(TOP_OUT)/balanced.odb
