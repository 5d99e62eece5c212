source [file dirname [info script]]/read.tcl
read_db $::env(TOP_OUT)/routed.odb
source [file dirname [info script]]/timing.tcl
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
source [file dirname [info script]]/taps.tcl

proc extract_wires {name} {
    extract_parasitics -ext_model_file $::platform/rcx_patterns.rules
    write_spef $::env(TOP_OUT)/$name.spef
    foreach corner {ss ff} {
        read_spef -corner $corner $::env(TOP_OUT)/$name.spef
    }
}

proc tap_report {file} {
    set report [open $file w]
    dict for {name inst} [tap_insts] {
        set pins [sink_pins [tap_sinks $inst]]
        set values [lmap pin $pins {get_property $pin arrival_max_rise}]
        puts $report [format "%-10s %4d sinks %3d pads  pin min %6.1f  max %6.1f  latest with partition %6.1f ps" $name \
            [llength $pins] [llength [pad_insts $name]] [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] \
            [tap_arrival $pins]]
    }
    close $report
}

# EXTRACTED TRUNK
set_extraction_rules_file $platform/rcx_patterns.rules
extract_wires balance_before
report_stage balance_before
tap_report $reports/balance_taps_before.txt

# BALANCE
# The taps are balanced again, now on extracted wires. A pad's delay is the mean over the chains that have pads,
# from the second pad's input to the last one's: the first pad takes the slow slew of the wire before it, and the
# last one drives the tap, so neither is the delay that one pad more or less makes. The target is the latest tap once its own pads are taken off, so that
# pads are taken off where the placement estimates asked for too many. Counts round down and keep a guard of 5 ps,
# since the nets routed again after the change move a tap by up to that much.
set arrival {}
set floor {}
set pad_total 0
set pad_span 0.0
dict for {name inst} [tap_insts] {
    dict set arrival $name [tap_arrival [sink_pins [tap_sinks $inst]]]
    set pads [llength [pad_insts $name]]
    if {$pads >= 3} {
        set span [expr {[get_property [sta::find_pin trunk_${name}_pad[expr {$pads - 1}]/A] arrival_max_rise] - \
            [get_property [sta::find_pin trunk_${name}_pad1/A] arrival_max_rise]}]
        set pad_span [expr {$pad_span + $span}]
        incr pad_total [expr {$pads - 2}]
    }
    dict set floor $name $pads
}
set pad_delay [expr {$pad_span / $pad_total}]
dict for {name pads} $floor {
    dict set floor $name [expr {[dict get $arrival $name] - $pads * $pad_delay}]
}
set target [tcl::mathfunc::max {*}[dict values $floor]]
set guard 5.0
puts [format "balance: taps %.1f to %.1f ps on extracted wires, pad delay %.1f ps, target %.1f ps" \
    [tcl::mathfunc::min {*}[dict values $arrival]] [tcl::mathfunc::max {*}[dict values $arrival]] $pad_delay $target]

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

global_route -start_incremental
set added 0
set removed 0
set touched {}
dict for {name value} $arrival {
    set count [expr {int(floor(($target - $guard - $value) / $pad_delay))}]
    set tap_input [[$block findInst trunk_${name}_tap] findITerm A]
    if {$count} {
        lappend touched [$tap_input getNet]
    }
    for {set k 0} {$k < $count} {incr k} {
        add_pad $name
        incr added
    }
    for {set k 0} {$k < -$count} {incr k} {
        if {![remove_pad $name]} {
            break
        }
        incr removed
    }
    if {$count < 0} {
        lappend touched [$tap_input getNet]
    }
}
puts "balance: $added pads added, $removed removed"

# Nets whose ends changed lose their wires and are routed again from their new pins.
foreach net [lsort -unique $touched] {
    if {![catch {$net getWire} wire] && $wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
detailed_placement
check_placement
global_route -end_incremental -congestion_report_file $reports/balance_congestion.rpt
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

# DETAILED ROUTE
# A marker that a pass leaves is cleared first by routing its nets again from scratch. Where it stays, the cells of
# those nets beside the marker move to a place with a free site on each side, and their nets are routed again:
# abutting hold cells (HB4xp67) left an M1 corner-spacing marker between their pins that no routing clears.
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

proc route_again {nets} {
    global_route -start_incremental
    foreach net [lsort -unique $nets] {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    global_route -end_incremental
    detailed_route -output_drc $::reports/balance_drc.rpt -bottom_routing_layer M1 -top_routing_layer M7 -verbose 1
}

set start [clock seconds]
detailed_route -output_drc $reports/balance_drc.rpt -bottom_routing_layer M1 -top_routing_layer M7 -verbose 1
for {set round 0} {$round < 3} {incr round} {
    set found [markers $reports/balance_drc.rpt]
    if {![llength $found]} {
        break
    }
    set nets [concat {*}[lmap marker $found {lindex $marker 0}]]
    if {$round == 0} {
        puts "balance: [llength $found] markers, their nets routed again"
        route_again $nets
        continue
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
    puts "balance: [llength $found] markers stay, [llength $moved] cells beside them move"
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
    set touched {}
    foreach inst $moved {
        foreach iterm [$inst getITerms] {
            if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] ni {POWER GROUND}} {
                lappend touched [$iterm getNet]
            }
        }
    }
    route_again $touched
}
puts "[regexp -all {violation type} [read [open $reports/balance_drc.rpt]]] markers"
puts "balance route: [expr {[clock seconds] - $start}] s"

write_db $::env(TOP_OUT)/balanced.odb

extract_wires balance_after
tap_report $reports/balance_taps_after.txt
report_stage balance_after
