source [file dirname [info script]]/read.tcl
read_db $::env(TOP_OUT)/placed.odb
read_sdc $::env(TOP_SDC)
source $platform/setRC.tcl
set_wire_rc -signal -layers {M6 M7}
set_wire_rc -clock -layer M5
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* *_SL SDF* ICG* DHL* DLL* DFFHQx4* DFFLQx4* DFFASRHQN*}

# CORE CLOCK TRUNK
source [file dirname [info script]]/trunk.tcl

# The kit's extraction rules hold the minimum width alone, so a wider wire is extracted with the minimum width's
# resistance and its own larger capacitance: at 0.416 um on M6, 383 um of trunk took 240 ps and reached a slew of
# 720 ps. Trunk nets therefore keep the minimum width, at three times the spacing to cut their coupling, and are
# held to M6 and M7, where the resistance is lowest: the earlier wide rule let the router take 80 um stretches of
# M4 on the spine.
set_routing_layers -signal M2-M7 -clock M6-M7
create_ndr -name clock_trunk -spacing {M6:M7 0.096}
foreach net $trunk_nets {
    assign_ndr -ndr clock_trunk -net [$net getName]
}
keep_net_layers [lmap net $trunk_nets {$net getName}] M6-M7

# BANK CLOCK PINS
# The banks leave their group's tap while the tree is built, so the tree builder puts them on no macro tree of
# their own, and join the leaf net nearest their clock pin afterwards.
set bank_pins {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "fakeram_256x128"} {
        set iterm [$inst findITerm clk]
        lappend bank_pins [list $iterm [$iterm getNet]]
        $iterm disconnect
    }
}

# LEAF TREES
set apb_net [[[$block findInst u_reg_hub.u_apb_mux.u_mux] findITerm Y] getNet]
set leaf_cells {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
estimate_parasitics -placement
set tap_nets {}
dict for {name inst} [tap_insts] {
    if {![string match port* $name]} {
        lappend tap_nets [[$inst findITerm Y] getNet]
    }
}
clock_tree_synthesis -clk_nets [lmap net [concat $tap_nets [list $apb_net]] {$net getName}] -buf_list $leaf_cells \
    -apply_ndr none -max_skew 30

proc leaf_nets {net} {
    # Nets under a tap that reach register clock pins.
    set leaves {}
    set nets [list $net]
    while {[llength $nets]} {
        set next {}
        foreach current $nets {
            set flops 0
            foreach iterm [$current getITerms] {
                if {[$iterm isOutputSignal]} {
                    continue
                }
                set inst [$iterm getInst]
                if {[regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
                    lappend next [[$inst findITerm Y] getNet]
                } else {
                    incr flops
                }
            }
            if {$flops} {
                lappend leaves $current
            }
        }
        set nets $next
    }
    return $leaves
}

# Each bank gets a leaf buffer of its own beside the nearest leaf buffer, on the same parent net: hung on a leaf
# net, its clock pin and wire made that leaf's flops up to 70 ps late against the rest of the group.
foreach entry $bank_pins {
    lassign $entry iterm tap_net
    lassign [centre_um [$iterm getBBox]] pin_x pin_y
    set best ""
    foreach net [leaf_nets $tap_net] {
        lassign [centre_um [[[$net getFirstOutput] getInst] getBBox]] x y
        set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $net
            set best_distance $distance
        }
    }
    set leaf [[$best getFirstOutput] getInst]
    set parent [[$leaf findITerm A] getNet]
    set name clkbuf_bank_[string map {. _} [[$iterm getInst] getName]]
    lassign [centre_um [$leaf getBBox]] x y
    set output [new_net $name]
    new_buffer $name [[$leaf getMaster] getName] $x $y $parent $output
    $iterm connect $output
}
puts "[llength $bank_pins] bank clock pins have leaf buffers of their own"

# BALANCE
# Every tap is brought to the latest one on placement estimates, and again on extracted wires after routing. A
# partition tap counts its pin arrival plus the partition's own insertion.
set tap_pins {}
dict for {name inst} [tap_insts] {
    dict set tap_pins $name [sink_pins [tap_sinks $inst]]
}
# The first round takes a pad as 15 ps, and later rounds take the mean gain of the pads added in the one before.
set pad_delay 15.0
set previous {}
set added {}
for {set round 0} {$round < 8} {incr round} {
    estimate_parasitics -placement
    set arrival {}
    dict for {name pins} $tap_pins {
        dict set arrival $name [tap_arrival $pins]
    }
    if {$round == 0} {
        set target [tcl::mathfunc::max {*}[dict values $arrival]]
        dict for {name value} $arrival {
            puts [format "unbalanced %-10s %7.1f ps" $name $value]
        }
    } else {
        set gains {}
        dict for {name count} $added {
            lappend gains [expr {([dict get $arrival $name] - [dict get $previous $name]) / $count}]
        }
        if {[llength $gains]} {
            set pad_delay [expr {[tcl::mathop::+ {*}$gains] / [llength $gains]}]
        }
    }
    set previous $arrival
    set added {}
    dict for {name value} $arrival {
        set count [expr {int(floor(($target - $value) / $pad_delay + ($round ? 0.5 : 0.0)))}]
        for {set k 0} {$k < $count} {incr k} {
            lassign [add_pad $name] pad net
            lappend trunk_insts $pad
            lappend trunk_nets $net
            dict incr added $name
        }
    }
    if {![dict size $added]} {
        break
    }
}
puts [format "pad delay %.1f ps" $pad_delay]

# Each scan_clk tap is brought to its partition's core_clk pin.
for {set round 0} {$round < 4} {incr round} {
    estimate_parasitics -placement
    set added 0
    dict for {name offset} [scan_offsets] {
        for {set k 0} {$k < int(floor($offset / $pad_delay + 0.5))} {incr k} {
            lassign [add_pad $name] pad net
            lappend trunk_insts $pad
            lappend trunk_nets $net
            incr added
        }
    }
    if {!$added} {
        break
    }
}
set pads 0
dict for {name inst} [tap_insts scan] {
    incr pads [llength [pad_insts $name]]
}
puts "$pads delay buffers bring the scan_clk pins to the core_clk pins"
set pads 0
dict for {name pins} $tap_pins {
    incr pads [llength [pad_insts $name]]
}
puts "$pads delay buffers balance the taps to [format %.1f $target] ps"

# LEGAL PLACEMENT
detailed_placement
check_placement
global_connect
set_dont_touch [concat $trunk_insts $trunk_nets]

# TIMING AT SS
estimate_parasitics -placement
set reports $::env(TOP_OUT)/reports
file mkdir $reports
report_cts -out_file $reports/cts_tree.txt
set report [open $reports/cts_taps.txt w]
dict for {name pins} $tap_pins {
    set values [lmap pin $pins {get_property $pin arrival_max_rise}]
    puts $report [format "%-12s %5d sinks  min %6.1f  max %6.1f  balanced %6.1f ps" $name [llength $pins] \
        [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] [tap_arrival $pins]]
}
close $report
report_clock_skew -clock core_clk > $reports/cts_skew.txt
report_checks -path_delay max -group_path_count 20 -format end > $reports/cts_setup_ends.txt
report_checks -path_delay min -group_path_count 20 -format end > $reports/cts_hold_ends.txt
puts "tree setup WNS [sta::format_time [sta::worst_slack_cmd max] 1] ps, TNS [sta::format_time [sta::total_negative_slack_cmd max] 1] ps"
puts "tree hold worst [sta::format_time [sta::worst_slack_cmd min] 1] ps, TNS [sta::format_time [sta::total_negative_slack_cmd min] 1] ps"

write_db $::env(TOP_OUT)/cts.odb
write_def $::env(TOP_OUT)/cts.def
