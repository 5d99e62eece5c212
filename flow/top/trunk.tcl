set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
source [file dirname [info script]]/taps.tcl

# ROOT CELLS
# The test clock mux and the 17 regional gates lie on the path to every sink, so they move to SLVT: each ps taken
# there comes off the whole insertion without adding skew. Each gate drives the first 150 um of its chain itself,
# so it becomes an ICGx4, which has the clock pin load of the ICGx2 and twice its drive. The enable registers are
# data launch points and move to LVT only.
set swapped {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {[regexp {^u_clock_root\.u_g_(port|bank|top)\d*\.u_icg$} $name]} {
        set new_master ICGx4_ASAP7_75t_SL
    } elseif {[regexp {^u_clock_root\.u_clock_mux\.} $name]} {
        regsub {_(R|L|SL)$} $master _SL new_master
    } elseif {[regexp {^u_clock_root\.(port|bank|top)_gate_enable} $name]} {
        regsub {_(R|L|SL)$} $master _L new_master
    } else {
        continue
    }
    if {$new_master ne $master} {
        $inst swapMaster [$db findMaster $new_master]
        dict incr swapped [lindex [split $new_master _] end]
    }
}
puts "root cells swapped: [dict get $swapped SL] to SLVT, [dict get $swapped L] to LVT"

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
# The test mux is a small AO22, and the 17 gates and the free chain's first stage would slow it by 80 ps, so a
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
set root_buffer [new_buffer trunk_root BUFx24_ASAP7_75t_SL [expr {$fence_right + 2.5}] $mux_y $mux_net $root_net]
foreach iterm $root_loads {
    $iterm connect $root_net
}

# TAPS
# Each gated region ends in taps: a partition's core_clk pin, the middle of a bank group, or the middle of the top
# logic or free branch flops of one column and side of the spine. A gate feeds one chain along the spine, and each
# of its taps hangs off the chain's segment over the tap's column.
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

# Chains as chain name -> {driver_net taps}, and taps as {name x y sinks}; a partition tap has its pin as its only
# sink.
set chains {}
dict for {region gate} $gates {
    set gate_net [[$gate findITerm GCLK] getNet]
    set sinks [clock_sinks $gate_net]
    if {[regexp {^port(\d)$} $region -> n]} {
        lassign [dict get $port_pin $n] x y
        set y [expr {$y > $spine_y ? $y - 4.0 : $y + 4.0}]
        dict set chains $region [list $gate_net [list [list $region $x $y $sinks]]]
    } elseif {[regexp {^bank\d$} $region]} {
        dict set chains $region [list $gate_net [list [list $region {*}[cluster_centre $sinks] $sinks]]]
    } else {
        set taps {}
        dict for {key cluster} [sink_clusters $sinks] {
            lappend taps [list ${region}_$key {*}[cluster_centre $cluster] $cluster]
        }
        dict set chains $region [list $gate_net $taps]
    }
}

# The free branch leaves the root ahead of the gates, so its flops come off the root buffer.
set free_sinks {}
foreach iterm [clock_sinks $root_net] {
    if {![string match ICG* [[[$iterm getInst] getMaster] getName]]} {
        lappend free_sinks $iterm
    }
}
set taps {}
dict for {key cluster} [sink_clusters $free_sinks] {
    lappend taps [list free_$key {*}[cluster_centre $cluster] $cluster]
}
dict set chains free [list $root_net $taps]

# STAGES
# A chain runs east along the spine on M6 from its gate at the west end, and each tap turns north or south on M7.
# The free and scan chains start at the root buffer and the scan_clk pin, and have a first stage of their own at the
# east edge of the root fence.
# The wire is resistive (12 ohm/um and 0.11 fF/um as extracted), so its delay grows with the square of a stage's
# length: 200 um stages of LVT BUFx16f took 70 ps each (33 ps of wire, and 38 ps in the buffer at the 90 ps slew
# that the wire leaves). Stages of 150 um take less per um, and SLVT buffers take 8 ps off each stage. A stage
# drives about 20 fF, where BUFx12f is faster than BUFx16f and BUFx24 at the same input load. About 100 trunk cells
# are SLVT; the delay buffers stay LVT, so that the bank trees follow the partition's LVT tree from corner to
# corner.
set trunk_segment 150.0
set start_x [expr {$fence_right + 2.5}]

proc chain_length {x y} {
    return [expr {abs($x - $::start_x) + abs($y - $::spine_y)}]
}

# Spine stages stand evenly along the path to the chain's farthest tap, as far as that path runs on the spine.
proc spine_stages {taps} {
    set far_x $::start_x
    set far_length 0.0
    foreach tap $taps {
        lassign $tap name x y
        if {[chain_length $x $y] > $far_length} {
            set far_length [chain_length $x $y]
            set far_x $x
        }
    }
    set count [expr {max(0, int(ceil($far_length / $::trunk_segment)) - 1)}]
    set places {}
    for {set k 1} {$k <= $count} {incr k} {
        lappend places [expr {$::start_x + min($far_length * $k / ($count + 1), $far_x - $::start_x)}]
    }
    return $places
}

# SCAN CLOCK
# In shift mode scan_clk reaches each partition's rx and tx roots through its scan_clk pin, and its core root through
# the core trunk. The placement's slew repair had strung 24 RVT buffers along the spine for it, 1.3 ns in all, so
# the partitions' shift paths between the two missed hold by up to 1 ns. The repair buffers are taken out, and the
# partition pins get a chain of their own, which is balanced to the core_clk pins.
set scan_net [[$block findBTerm scan_clk] getNet]
set scan_loads {}
set scan_buffers {}
set frontier [list $scan_net]
while {[llength $frontier]} {
    set next {}
    foreach net $frontier {
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            if {[regexp {^BUF} [[$inst getMaster] getName]]} {
                lappend scan_buffers $inst
                lappend next [[$inst findITerm Y] getNet]
            } else {
                lappend scan_loads $iterm
            }
        }
    }
    set frontier $next
}
foreach iterm $scan_loads {
    $iterm disconnect
}
foreach inst $scan_buffers {
    set output [[$inst findITerm Y] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
}
set taps {}
foreach iterm $scan_loads {
    set inst [$iterm getInst]
    if {[[$inst getMaster] getName] eq "arda_port" && [regexp {u_port(\d)} [$inst getName] -> n]} {
        lassign [centre_um [$iterm getBBox]] x y
        set y [expr {$y > $spine_y ? $y - 4.0 : $y + 4.0}]
        lappend taps [list scan$n $x $y [list $iterm]]
    } else {
        $iterm connect $scan_net
    }
}
dict set chains scan [list $scan_net $taps]
puts "scan_clk: [llength $scan_buffers] repair buffers taken out, [llength $taps] partition pins on a chain"

# The chains of g_port p and g_bank p take the stage places of the partition chain, side by side.
set spine_places {}
dict for {chain entry} $chains {
    dict set spine_places $chain [spine_stages [lindex $entry 1]]
}
dict for {chain entry} $chains {
    if {[regexp {^bank(\d)$} $chain -> n]} {
        dict set spine_places $chain [dict get $spine_places port$n]
    }
}

# CHAINS
set stage_cell BUFx12f_ASAP7_75t_SL
set trunk_insts [list $root_buffer]
set trunk_nets {}
dict for {chain entry} $chains {
    lassign $entry driver_net taps
    set places [dict get $spine_places $chain]
    set segments [list $driver_net]
    if {$chain in {free scan}} {
        set output [new_net trunk_${chain}_0]
        lappend trunk_insts [new_buffer trunk_${chain}_0 $stage_cell $start_x $spine_y $driver_net $output]
        lappend trunk_nets $output
        set segments [list $output]
    }
    foreach x $places {
        set stage_name trunk_${chain}_[llength $segments]
        set output [new_net $stage_name]
        lappend trunk_insts [new_buffer $stage_name $stage_cell $x $spine_y [lindex $segments end] $output]
        lappend trunk_nets $output
        lappend segments $output
    }
    foreach tap $taps {
        lassign $tap name x y sinks
        set segment 0
        foreach place $places {
            if {$place < $x} {
                incr segment
            }
        }
        foreach iterm $sinks {
            $iterm disconnect
        }
        set output [new_net trunk_${name}_tap]
        lappend trunk_insts [new_buffer trunk_${name}_tap $stage_cell $x $y [lindex $segments $segment] $output]
        lappend trunk_nets $output
        foreach iterm $sinks {
            $iterm connect $output
        }
        puts [format "chain %-6s tap %-8s %6.1f um from the root at (%.0f, %.0f), stage %d, %d sinks" $chain $name \
            [chain_length $x $y] $x $y [expr {$segment + 1}] [llength $sinks]]
    }
    puts "chain $chain: spine stages at x = [join [lmap x $places {format %.0f $x}] {, }] um"
}
foreach gate [dict values $gates] {
    lappend trunk_nets [[$gate findITerm GCLK] getNet]
}
lappend trunk_nets $root_net $mux_net
