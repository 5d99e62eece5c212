source [file dirname [info script]]/read.tcl
read_db $::env(TOP_OUT)/placed.odb
read_sdc $::env(TOP_SDC)
source $platform/setRC.tcl
set_wire_rc -signal -layers {M6 M7}
set_wire_rc -clock -layer M5
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* *_SL SDF* ICG* DHL* DLL* DFFHQx4* DFFLQx4* DFFASRHQN*}

# CORE CLOCK TRUNK
source [file dirname [info script]]/trunk.tcl

# Trunk nets run on M6 along the spine and M7 to the taps on a wide rule. The layers' width tables allow 0.032 and
# then 0.16 um, so the rule takes 0.16 um at the wide-wire spacing: the router draws a double width of 0.064 um
# as a tapered minimum-width wire.
set_routing_layers -signal M2-M7 -clock M6-M7
create_ndr -name clock_trunk -width {M6:M7 0.16} -spacing {M6:M7 0.072}
foreach net $trunk_nets {
    assign_ndr -ndr clock_trunk -net [$net getName]
}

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
    $iterm connect $best
}
puts "[llength $bank_pins] bank clock pins joined their register trees"

# BALANCE
# Every tap is brought to the latest one. A partition tap counts its pin arrival plus the tree inside the partition,
# which its placed abstract leaves out; the others count the mean arrival at their sinks. Delay buffers go in just
# ahead of the tap's last stage until a tap is within half a buffer of the target.
set port_tree $::env(TOP_PORT_TREE)
set pad_cell BUFx2_ASAP7_75t_R
set pad_step 12.0

proc sink_pins {iterms} {
    set pins {}
    foreach iterm $iterms {
        lappend pins [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    }
    return $pins
}

proc tap_arrival {pins extra} {
    set sum 0.0
    foreach pin $pins {
        set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
    }
    return [expr {$sum / [llength $pins] + $extra}]
}

set tap_pins {}
set tap_extra {}
foreach tap $taps {
    lassign $tap region name root_x root_y x y driver_net sinks
    dict set tap_pins $name [sink_pins $sinks]
    dict set tap_extra $name [expr {[string match port* $region] ? $port_tree : 0.0}]
}

set pads 0
for {set round 0} {$round < 24} {incr round} {
    estimate_parasitics -placement
    set arrival {}
    dict for {name pins} $tap_pins {
        dict set arrival $name [tap_arrival $pins [dict get $tap_extra $name]]
    }
    if {$round == 0} {
        set target [tcl::mathfunc::max {*}[dict values $arrival]]
        dict for {name value} $arrival {
            puts [format "unbalanced %-10s %7.1f ps" $name $value]
        }
    }
    set added 0
    dict for {name value} $arrival {
        if {$target - $value > $pad_step} {
            set last [[dict get $tap_of $name] getFirstOutput]
            set last_inst [$last getInst]
            set input [[$last_inst findITerm A] getNet]
            set output [new_net trunk_${name}_pad$pads]
            lassign [centre_um [$last_inst getBBox]] x y
            [$last_inst findITerm A] disconnect
            lappend trunk_insts [new_buffer trunk_${name}_pad$pads $pad_cell $x $y $input $output]
            [$last_inst findITerm A] connect $output
            lappend trunk_nets $output
            assign_ndr -ndr clock_trunk -net [$output getName]
            incr pads
            incr added
        }
    }
    if {!$added} {
        break
    }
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
    puts $report [format "%-12s %5d sinks  min %6.1f  mean %6.1f  max %6.1f ps" $name [llength $pins] \
        [tcl::mathfunc::min {*}$values] [tap_arrival $pins 0.0] [tcl::mathfunc::max {*}$values]]
}
close $report
report_clock_skew -clock core_clk > $reports/cts_skew.txt
report_checks -path_delay max -group_path_count 20 -format end > $reports/cts_setup_ends.txt
report_checks -path_delay min -group_path_count 20 -format end > $reports/cts_hold_ends.txt
puts "tree setup WNS [sta::format_time [sta::worst_slack_cmd max] 1] ps, TNS [sta::format_time [sta::total_negative_slack_cmd max] 1] ps"
puts "tree hold worst [sta::format_time [sta::worst_slack_cmd min] 1] ps, TNS [sta::format_time [sta::total_negative_slack_cmd min] 1] ps"

write_db $::env(TOP_OUT)/cts.odb
write_def $::env(TOP_OUT)/cts.def
