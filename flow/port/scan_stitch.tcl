set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set band_height [expr {5.4 * $micron}]

# The clock port behind a clock pin, through clock gates, muxes (their clk0 side) and buffers.
proc clock_port {iterm} {
    for {set depth 0} {$depth < 32} {incr depth} {
        set net [$iterm getNet]
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            break
        }
        set inst [$driver getInst]
        foreach pin {CLK A1 A} {
            set input [$inst findITerm $pin]
            if {$input ne "NULL"} {
                break
            }
        }
        set iterm $input
    }
    error "scan stitch: no clock port behind [[$iterm getInst] getName]"
}

proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Flops in bands of 5.4 um from the inner edge up, west to east and back in turn.
proc serpentine {flops} {
    set keyed {}
    foreach inst $flops {
        lassign [centre $inst] x y
        set band [expr {int($y / $::band_height)}]
        lappend keyed [list $band [expr {$band % 2 ? -$x : $x}] $inst]
    }
    lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] { lindex $entry 2 }
}

# The flops of each clock gate inside the datapath follow each other, in the order in which the
# serpentine meets the gate's first flop, so that a scan link joins two flops on one branch of the
# tree. A link between two gates' branches carries their skew with no logic to cover it, and the
# words of different gates lie interleaved.
proc gate_of {inst} {
    set driver [[[$inst findITerm CLK] getNet] getFirstOutput]
    if {$driver eq "NULL"} {
        return ""
    }
    set gate [$driver getInst]
    if {![string match ICG* [[$gate getMaster] getName]] || [string match u_clocking.* [$gate getName]]} {
        return ""
    }
    return [$gate getName]
}

proc by_gate {flops} {
    set groups [dict create]
    foreach inst $flops {
        dict lappend groups [gate_of $inst] $inst
    }
    set ordered {}
    dict for {gate members} $groups {
        lappend ordered {*}$members
    }
    return $ordered
}

# DOMAINS
set core {}
set side(0) {}
set side(1) {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![string match SDF* $master]} {
        continue
    }
    set port [clock_port [$inst findITerm CLK]]
    switch -- $port {
        core_clk { lappend core $inst }
        rx_clk { lappend side(0) [list [string match SDFL* $master] $inst] }
        tx_clk { lappend side(1) [list [string match SDFL* $master] $inst] }
        default { error "scan stitch: [$inst getName] is clocked from $port" }
    }
}

# SHARE OF THE CORE FLOPS
# Chain 0 takes the receive domain and chain 1 the transmit domain, and the core flops are split
# between them by x, so that both chains are equally long.
set total [expr {[llength $core] + [llength $side(0)] + [llength $side(1)]}]
set west [expr {$total / 2 - [llength $side(0)]}]
set by_x [lmap entry [lsort -integer -index 0 [lmap inst $core { list [lindex [centre $inst] 0] $inst }]] { lindex $entry 1 }]
set core_part(0) [by_gate [serpentine [lrange $by_x 0 [expr {$west - 1}]]]]
set core_part(1) [by_gate [serpentine [lrange $by_x $west end]]]

# The flop of the list nearest a port's pin, passing over names that match skip and flops whose
# output has less than 100 ps of setup slack, which the wire to the pin would take.
proc nearest {flops port skip} {
    set box [[[$::block findBTerm $port] getBPins] getBBox]
    set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
    set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
    set ranked {}
    foreach inst $flops {
        lassign [centre $inst] x y
        lappend ranked [list [expr {abs($x - $pin_x) + abs($y - $pin_y)}] $inst]
    }
    foreach entry [lsort -integer -index 0 $ranked] {
        set inst [lindex $entry 1]
        if {$skip ne "" && [string match $skip [$inst getName]]} {
            continue
        }
        set output [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == output"]
        if {[get_property $output slack_max] >= 100} {
            return $inst
        }
    }
    error "scan stitch: no flop can end a chain at $port"
}

# LINKS
set lockup_master [[ord::get_db] findMaster $::env(SCAN_LOCKUP_CELL)]
set lockups 0
set report [open $::build/scan_chains.txt w]

proc output_net {inst pin} {
    set iterm [$inst findITerm $pin]
    if {[$iterm getNet] eq "NULL"} {
        $iterm connect [odb::dbNet_create $::block "[$inst getName]_scan_$pin"]
    }
    $iterm getNet
}

# A chain starts and ends in the core domain, with its side domain in the middle and that domain's
# falling-edge flops first. The kit's scan flops have only QN, so every link inverts the shifted bit.
for {set chain 0} {$chain < $::env(SCAN_CHAINS)} {incr chain} {
    set half [expr {[llength $core_part($chain)] / 2}]
    set falling [lmap entry [lsearch -all -inline -index 0 $side($chain) 1] { lindex $entry 1 }]
    set rising [lmap entry [lsearch -all -inline -index 0 $side($chain) 0] { lindex $entry 1 }]

    # The core flops nearest the scan pins open and close the chain, so the port paths stay short,
    # and a chain must not end on the first stage of a synchronizer.
    set first [nearest $core_part($chain) "scan_in\[$chain\]" {}]
    set rest [lsearch -all -inline -not -exact $core_part($chain) $first]
    set last [nearest $rest "scan_out\[$chain\]" *meta*]
    set rest [lsearch -all -inline -not -exact $rest $last]
    set head [concat [list $first] [lrange $rest 0 [expr {$half - 1}]]]
    set tail [concat [lrange $rest $half end] [list $last]]
    set order [concat $head [serpentine $falling] [serpentine $rising] $tail]

    set source [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set previous ""
    foreach inst $order {
        set port [clock_port [$inst findITerm CLK]]
        set edge_falling [string match SDFL* [[$inst getMaster] getName]]
        # Where the chain changes clock domain between two rising-edge flops, a negative-level lockup
        # latch on the launching clock holds the bit for half a cycle, so the skew between the domains
        # cannot race it. Where either side is a falling-edge flop, the launch and the capture are
        # already half a cycle apart, and a latch would open on the capturing edge itself and leave
        # only the skew between the domains as hold margin: such a junction gets no latch. Two
        # falling-edge flops in different domains would need a positive-level latch, which this
        # order never makes.
        if {$previous ne "" && $port ne $previous_port && $edge_falling && $previous_falling} {
            error "scan stitch: [$previous getName] and [$inst getName] are falling-edge flops in different domains"
        }
        if {$previous ne "" && $port ne $previous_port && !$edge_falling && !$previous_falling} {
            set latch [odb::dbInst_create $block $lockup_master "scan_lockup_${chain}_$lockups"]
            [$latch findITerm D] connect $source
            [$latch findITerm CLK] connect [[$previous findITerm CLK] getNet]
            $latch setLocation {*}[centre $previous]
            $latch setPlacementStatus PLACED
            set source [output_net $latch Q]
            puts $report "chain $chain lockup [$latch getName] $previous_port to $port"
            incr lockups
        } elseif {$previous ne "" && $port ne $previous_port} {
            puts $report "chain $chain junction [$previous getName] $previous_port to [$inst getName] $port,\
                half a cycle apart, no lockup"
        }
        [$inst findITerm SI] connect $source
        set source [output_net $inst QN]
        set previous $inst
        set previous_port $port
        set previous_falling $edge_falling
    }

    # The scan output leaves the tie that the RTL gave it and takes the last flop's QN.
    set out [$block findBTerm "scan_out\[$chain\]"]
    set tied [$out getNet]
    $out disconnect
    $out connect $source
    foreach iterm [$tied getITerms] {
        set buffer [$iterm getInst]
        set inputs [lmap pin [$buffer getITerms] { expr {[$pin isInputSignal] ? [$pin getNet] : "NULL"} }]
        odb::dbInst_destroy $buffer
        foreach net $inputs {
            if {$net ne "NULL" && [llength [$net getITerms]] == 1 && ![llength [$net getBTerms]]} {
                odb::dbInst_destroy [[lindex [$net getITerms] 0] getInst]
                odb::dbNet_destroy $net
            }
        }
    }
    odb::dbNet_destroy $tied
    puts $report "chain $chain: [llength $order] flops, last [[lindex $order end] getName]"
    puts "scan chain $chain: [llength $order] flops"
}

close $report
puts "scan lockups: $lockups"
