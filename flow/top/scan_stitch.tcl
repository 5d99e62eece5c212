# SCAN SEGMENTS
# Chain 2p+c enters at scan_in[2p+c], passes a segment of the top's flops near bank group p (c = 0 west of the
# partition's centre, c = 1 east of it) and goes on into chain c of partition p. Flops outside the bank groups
# join the segment of the nearest partition, but the APB side of the register hub, which shifts on apb_clk, goes
# to chain 0 alone.
set block [ord::get_db_block]
set db [ord::get_db]
# The APB side is clocked behind its test mux, so its clock net is the mux output, not the apb_clk pin.
set apb_clock [[[$block findInst u_reg_hub.u_apb_mux.u_mux] findITerm Y] getNet]

proc centre_of {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc centre_of_bterm {bterm} {
    set box [$bterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc is_repeater {inst} {
    return [regexp {^(INV|BUF|HB)} [[$inst getMaster] getName]]
}

proc driver_flop {flop} {
    # The flop that drives the given flop's D, directly or through inverters and buffers.
    set net [[$flop findITerm D] getNet]
    for {set depth 0} {$depth < 8} {incr depth} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return ""
        }
        set inst [$driver getInst]
        if {![is_repeater $inst]} {
            return [expr {[string match SDFH* [[$inst getMaster] getName]] ? $inst : ""}]
        }
        set net [[$inst findITerm A] getNet]
    }
    return ""
}

proc flop_after {flop} {
    # The flop whose D the given flop's output reaches, directly or through inverters and buffers.
    set nets [list [[$flop findITerm QN] getNet]]
    for {set depth 0} {$depth < 8 && [llength $nets]} {incr depth} {
        set next_nets {}
        foreach net $nets {
            foreach iterm [$net getITerms] {
                set load [$iterm getInst]
                if {[$iterm isOutputSignal] || $load eq $flop} {
                    continue
                }
                if {[[$iterm getMTerm] getName] eq "D" && [string match SDFH* [[$load getMaster] getName]]} {
                    return $load
                }
                if {[is_repeater $load]} {
                    lappend next_nets [[$load findITerm Y] getNet]
                }
            }
        }
        set nets $next_nets
    }
    error "no second stage after [$flop getName]"
}

set port_centre {}
foreach inst [$block getInsts] {
    if {[regexp {^u_port(\d)$} [$inst getName] -> n]} {
        dict set port_centre $n [centre_of $inst]
    }
}

proc segment_of {flop} {
    lassign [centre_of $flop] x y
    if {[regexp {^u_bank_group(\d)\.} [$flop getName] -> p]} {
        lassign [dict get $::port_centre $p] port_x
    } else {
        set best ""
        dict for {n centre} $::port_centre {
            lassign $centre port_x port_y
            set distance [expr {abs($x - $port_x) + abs($y - $port_y)}]
            if {$best eq "" || $distance < $best} {
                set best $distance
                set p $n
                set nearest_x $port_x
            }
        }
        set port_x $nearest_x
    }
    return [expr {2 * $p + ($x < $port_x ? 0 : 1)}]
}

# UNITS
# A synchronizer's first stage is followed at once by its second, so that it feeds nothing but that flop.
set second_stages {}
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]] && [string match *.meta* [$inst getName]]} {
        dict set second_stages $inst [flop_after $inst]
    }
}
set followers [dict values $second_stages]
set segments {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]] || $inst in $followers} {
        continue
    }
    set unit [list $inst]
    if {[dict exists $second_stages $inst]} {
        lappend unit [dict get $second_stages $inst]
    }
    set driver [driver_flop $inst]
    if {[[$inst findITerm CLK] getNet] eq $apb_clock} {
        dict lappend segments 0 [list apb $unit]
    } elseif {[llength $unit] == 2 && $driver ne "" && [[$driver findITerm CLK] getNet] eq $apb_clock} {
        # A synchronizer from the APB side joins chain 0 wherever it is placed, since that chain enters the core
        # side through it.
        dict lappend segments 0 [list core $unit]
    } else {
        dict lappend segments [segment_of $inst] [list core $unit]
    }
}

proc nearest_first {units start} {
    # Greedy path: each next unit is the one nearest the end of the path so far.
    set order {}
    set here $start
    while {[llength $units]} {
        set best_index 0
        set best_distance ""
        set index 0
        foreach unit $units {
            lassign [centre_of [lindex $unit 0]] x y
            set distance [expr {abs($x - [lindex $here 0]) + abs($y - [lindex $here 1])}]
            if {$best_distance eq "" || $distance < $best_distance} {
                set best_distance $distance
                set best_index $index
            }
            incr index
        }
        set unit [lindex $units $best_index]
        set units [lreplace $units $best_index $best_index]
        lappend order {*}$unit
        set here [centre_of [lindex $unit end]]
    }
    return $order
}

# STITCH
# The APB-side flops come first in chain 0. A lockup latch on apb_clk hands their last bit to the core side at the
# first stage of the request synchronizer, so that the shift path lands where the APB crossing is already bounded.
set lockup_master [$db findMaster DLLx1_ASAP7_75t_R]
set report {}
for {set chain 0} {$chain < 16} {incr chain} {
    if {![dict exists $segments $chain]} {
        continue
    }
    set scan_net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set partition_input [[$block findInst u_port[expr {$chain / 2}]] findITerm "scan_in\[[expr {$chain % 2}]\]"]
    set entry_point [centre_of_bterm [$block findBTerm "scan_in\[$chain\]"]]
    set apb_units {}
    set core_units {}
    foreach entry [dict get $segments $chain] {
        lassign $entry domain unit
        lappend ${domain}_units $unit
    }
    set apb_order [nearest_first $apb_units $entry_point]
    set core_start $entry_point
    if {[llength $apb_order]} {
        set core_start [centre_of [lindex $apb_order end]]
        set entry ""
        foreach unit $core_units {
            set driver [driver_flop [lindex $unit 0]]
            if {[llength $unit] == 2 && $driver ne "" && [[$driver findITerm CLK] getNet] eq $apb_clock} {
                set entry $unit
            }
        }
        if {$entry eq ""} {
            error "chain $chain has no synchronizer from apb_clk to enter the core side at"
        }
        set core_units [lsearch -all -inline -not -exact $core_units $entry]
        set core_start [centre_of [lindex $entry end]]
    }
    set core_order [nearest_first $core_units $core_start]
    if {[llength $apb_order]} {
        set core_order [concat $entry $core_order]
    }

    $partition_input disconnect
    set previous $scan_net
    foreach flop $apb_order {
        [$flop findITerm SI] connect $previous
        set previous [[$flop findITerm QN] getNet]
    }
    if {[llength $apb_order] && [llength $core_order]} {
        set latch [odb::dbInst_create $block $lockup_master scan_lockup_$chain]
        set latch_out [odb::dbNet_create $block scan_lockup_${chain}_q]
        [$latch findITerm CLK] connect $apb_clock
        [$latch findITerm D] connect $previous
        [$latch findITerm Q] connect $latch_out
        lassign [centre_of [lindex $apb_order end]] x y
        $latch setLocation [expr {int($x)}] [expr {int($y)}]
        $latch setPlacementStatus PLACED
        set previous $latch_out
    }
    foreach flop $core_order {
        [$flop findITerm SI] connect $previous
        set previous [[$flop findITerm QN] getNet]
    }
    $partition_input connect $previous
    lappend report [format "chain %2d: %4d top flops (%d on apb_clk) before [[$partition_input getInst] getName]" \
        $chain [expr {[llength $apb_order] + [llength $core_order]}] [llength $apb_order]]
}
puts [join $report \n]

# DANGLING REPEATERS
# Placement may have buffered the nets from the scan inputs into the partitions; once the chains take those pins,
# such buffers drive nothing and are removed.
set removed 1
set dangling 0
while {$removed} {
    set removed 0
    foreach inst [$block getInsts] {
        if {![is_repeater $inst]} {
            continue
        }
        set output [[$inst findITerm Y] getNet]
        if {$output eq "NULL" || [llength [$output getITerms]] + [llength [$output getBTerms]] == 1} {
            odb::dbInst_destroy $inst
            if {$output ne "NULL"} {
                odb::dbNet_destroy $output
            }
            set removed 1
            incr dangling
        }
    }
}
puts "$dangling repeaters without loads removed"
global_connect
