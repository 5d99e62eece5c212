# ROOT CELLS
# The 17 regional gates, their enable registers and the test clock mux move to LVT in place.
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set root_cells {}
foreach inst [$block getInsts] {
    if {[regexp {^u_clock_root\.(u_g_(port|bank|top)\d*\.u_icg|(port|bank|top)_gate_enable|u_clock_mux\.)} [$inst getName]]} {
        lappend root_cells $inst
    }
}
set swapped 0
foreach inst $root_cells {
    set name [[$inst getMaster] getName]
    if {[regsub {_R$} $name _L lvt_name]} {
        $inst swapMaster [$db findMaster $lvt_name]
        incr swapped
    }
}
puts "$swapped root cells moved to LVT"

proc centre_um {box} {
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]]
}

# A net never takes the name of a cell, since SPEF readers take a node such as trunk_port3_2:1 for a cell pin.
proc new_net {name} {
    set net [odb::dbNet_create $::block ${name}_clock]
    $net setSigType CLOCK
    return $net
}

proc new_buffer {name master_name x y input output} {
    set master [$::db findMaster $master_name]
    set inst [odb::dbInst_create $::block $master $name]
    set width [$master getWidth]
    set height [$master getHeight]
    $inst setLocation [expr {round($x * $::dbu - $width / 2.0)}] [expr {round($y * $::dbu - $height / 2.0)}]
    $inst setPlacementStatus PLACED
    [$inst findITerm A] connect $input
    [$inst findITerm Y] connect $output
    return $inst
}

# FLOORPLAN FIGURES
set die [$block getDieArea]
set spine_y [expr {([$die yMin] + [$die yMax]) / 2.0 / $dbu}]
set port_pin {}
set macro_boxes {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getName] eq "arda_port"} {
        regexp {u_port(\d)} [$inst getName] -> n
        dict set port_pin $n [centre_um [[$inst findITerm core_clk] getBBox]]
    }
    if {[$master isBlock]} {
        lappend macro_boxes [$inst getBBox]
    }
}
set column_x {}
foreach n {0 1 2 3} {
    lappend column_x [lindex [dict get $port_pin $n] 0]
}

proc column_of {x} {
    set best 0
    foreach c {0 1 2 3} {
        if {abs($x - [lindex $::column_x $c]) < abs($x - [lindex $::column_x $best])} {
            set best $c
        }
    }
    return $best
}

# A tap that falls on a macro moves onto its column, where the gap between the bank pairs holds only rows.
proc free_point {x y} {
    foreach box $::macro_boxes {
        if {$x * $::dbu > [$box xMin] && $x * $::dbu < [$box xMax] && $y * $::dbu > [$box yMin] && $y * $::dbu < [$box yMax]} {
            return [list [lindex $::column_x [column_of $x]] $y]
        }
    }
    return [list $x $y]
}

proc clock_sinks {net} {
    set sinks {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] || [[$iterm getMTerm] getSigType] eq "CLOCK" || [[$iterm getMTerm] getName] in {CLK clk}} {
            if {![$iterm isOutputSignal]} {
                lappend sinks $iterm
            }
        }
    }
    return $sinks
}

# ROOT BUFFER
# The test mux is a small AO22, which would drive the 17 gates and the free branch with a slew of 400 ps, so a
# large buffer beside it takes over its load.
set root_region [lindex [$block getRegions] [lsearch -exact [lmap region [$block getRegions] {$region getName}] root_region]]
set fence [lindex [$root_region getBoundaries] 0]
set fence_right [expr {[$fence xMax] / double($dbu)}]
set mux_net [[[$block findInst u_clock_root.u_clock_mux.u_mux] findITerm Y] getNet]
set root_net [new_net trunk_root]
set root_loads [clock_sinks $mux_net]
foreach iterm $root_loads {
    $iterm disconnect
}
lassign [centre_um [[$block findInst u_clock_root.u_clock_mux.u_mux] getBBox]] mux_x mux_y
set root_buffer [new_buffer trunk_root BUFx24_ASAP7_75t_L [expr {$fence_right + 2.5}] $mux_y $mux_net $root_net]
foreach iterm $root_loads {
    $iterm connect $root_net
}

# TAPS
# Each gated region ends in taps: a partition's core_clk pin, the middle of a bank group, or the middle of the top
# logic or free branch flops of one column and side of the spine. Every tap is fed by its own chain from its gate.
set root_mux [$block findInst u_clock_root.u_clock_mux.u_mux]
set gates {}
foreach inst [$block getInsts] {
    if {[regexp {^u_clock_root\.u_g_(port\d|bank\d|top)\.u_icg$} [$inst getName] -> region]} {
        dict set gates $region $inst
    }
}

proc sink_clusters {sinks} {
    # Sinks grouped by column and by side of the spine.
    set clusters {}
    foreach iterm $sinks {
        lassign [centre_um [[$iterm getInst] getBBox]] x y
        dict lappend clusters "[column_of $x][expr {$y > $::spine_y ? {n} : {s}}]" $iterm
    }
    return $clusters
}

proc cluster_centre {sinks} {
    set sum_x 0.0
    set sum_y 0.0
    foreach iterm $sinks {
        lassign [centre_um [[$iterm getInst] getBBox]] x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
    }
    return [free_point [expr {$sum_x / [llength $sinks]}] [expr {$sum_y / [llength $sinks]}]]
}


# Taps as {region name x y driver_net sinks}; a partition tap has its pin as its only sink.
set taps {}
dict for {region gate} $gates {
    set gate_net [[$gate findITerm GCLK] getNet]
    lassign [centre_um [$gate getBBox]] root_x root_y
    if {[regexp {^port(\d)$} $region -> n]} {
        lassign [dict get $port_pin $n] x y
        set y [expr {$y > $spine_y ? $y - 4.0 : $y + 4.0}]
        lappend taps [list $region $region $root_x $root_y $x $y $gate_net [clock_sinks $gate_net]]
    } elseif {[regexp {^bank\d$} $region]} {
        set sinks [clock_sinks $gate_net]
        lassign [cluster_centre $sinks] x y
        lappend taps [list $region $region $root_x $root_y $x $y $gate_net $sinks]
    } else {
        dict for {key sinks} [sink_clusters [clock_sinks $gate_net]] {
            lassign [cluster_centre $sinks] x y
            lappend taps [list $region ${region}_$key $root_x $root_y $x $y $gate_net $sinks]
        }
    }
}

# The free branch leaves the root ahead of the gates, so its flops come off the root buffer.
set free_sinks {}
foreach iterm [clock_sinks $root_net] {
    if {![string match ICG* [[[$iterm getInst] getMaster] getName]]} {
        lappend free_sinks $iterm
    }
}
lassign [centre_um [$root_mux getBBox]] root_x root_y
dict for {key sinks} [sink_clusters $free_sinks] {
    lassign [cluster_centre $sinks] x y
    lappend taps [list free free_$key $root_x $root_y $x $y $root_net $sinks]
}

# STAGES
# A chain runs from its gate to the spine, east along it and then north or south to its tap. Its first stage stands
# beside the gate, which is too weak for a long wire. Every chain has the same number of stages after it, spread
# evenly along its own length, so a west chain is padded to an east one in stages and keeps less wire.
set trunk_segment 200.0
proc chain_length {root_x root_y x y} {
    return [expr {abs($root_y - $::spine_y) + abs($x - $root_x) + abs($y - $::spine_y)}]
}

proc point_along {root_x root_y x y distance} {
    set first [expr {abs($root_y - $::spine_y)}]
    set second [expr {abs($x - $root_x)}]
    if {$distance <= $first} {
        return [list $root_x [expr {$root_y + ($::spine_y > $root_y ? $distance : -$distance)}]]
    }
    set distance [expr {$distance - $first}]
    if {$distance <= $second} {
        return [list [expr {$root_x + ($x > $root_x ? $distance : -$distance)}] $::spine_y]
    }
    set distance [expr {$distance - $second}]
    return [list $x [expr {$y > $::spine_y ? $::spine_y + $distance : $::spine_y - $distance}]]
}

set longest 0.0
foreach tap $taps {
    lassign $tap region name root_x root_y x y
    set longest [expr {max($longest, [chain_length $root_x $root_y $x $y])}]
}
set stages [expr {max(1, round($longest / $trunk_segment))}]
puts [format "trunk: %d taps, longest chain %.1f um, %d stages" [llength $taps] $longest $stages]

# CHAINS
set stage_cell BUFx16f_ASAP7_75t_L
set port_cell BUFx24_ASAP7_75t_L
set trunk_insts {}
set trunk_nets {}
set tap_nets {}
set tap_of {}
set chain_report {}
foreach tap $taps {
    lassign $tap region name root_x root_y x y driver_net sinks
    set length [chain_length $root_x $root_y $x $y]
    foreach iterm $sinks {
        $iterm disconnect
    }
    set input $driver_net
    for {set k 0} {$k <= $stages} {incr k} {
        if {$k == 0} {
            lassign [list [expr {$fence_right + 2.5}] $root_y] stage_x stage_y
        } elseif {$k == $stages} {
            lassign [list $x $y] stage_x stage_y
        } else {
            lassign [point_along $root_x $root_y $x $y [expr {$length * $k / $stages}]] stage_x stage_y
        }
        set output [new_net trunk_${name}_$k]
        set cell [expr {$k == $stages && [string match port* $region] ? $port_cell : $stage_cell}]
        lappend trunk_insts [new_buffer trunk_${name}_$k $cell $stage_x $stage_y $input $output]
        lappend trunk_nets $output
        set input $output
    }
    foreach iterm $sinks {
        $iterm connect $input
    }
    if {![string match port* $region]} {
        lappend tap_nets $input
    }
    dict set tap_of $name $input
    lappend chain_report [format "%-10s %-10s %7.1f um to (%.1f, %.1f), %d sinks" $region $name $length $x $y [llength $sinks]]
}
foreach line $chain_report {
    puts "chain $line"
}
foreach gate [dict values $gates] {
    lappend trunk_nets [[$gate findITerm GCLK] getNet]
}
lappend trunk_nets $root_net $mux_net
lappend trunk_insts $root_buffer
