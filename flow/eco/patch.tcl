# Commands of the generated patch. Register names come as synthesis writes them, and the database
# escapes their brackets.
proc eco_begin {} {
    set ::eco_block [ord::get_db_block]
    set ::eco_new {}
    set ::eco_removed {}
    set ::eco_ties {}
}

proc eco_find_inst {name} {
    set inst [$::eco_block findInst [string map {[ \\[ ] \\]} $name]]
    if {$inst eq "NULL"} {
        set inst [$::eco_block findInst $name]
    }
    if {$inst eq "NULL"} {
        error "eco: no cell $name in the start database"
    }
    return $inst
}

proc eco_net {name} {
    set net [$::eco_block findNet $name]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $::eco_block $name]
    }
    return $net
}

proc eco_cell {cell master origin} {
    set library_cell [[ord::get_db] findMaster $master]
    if {$library_cell eq "NULL"} {
        error "eco: no cell $master for $origin"
    }
    dict set ::eco_new $cell [odb::dbInst_create $::eco_block $library_cell [string map {[ \\[ ] \\]} $cell]]
}

proc eco_connect {cell pin net} {
    set iterm [[dict get $::eco_new $cell] findITerm $pin]
    $iterm connect $net
    lappend ::eco_nets [$net getName]
}

# A register output that had no load in the start database gets a net of its own.
proc eco_pin_net {register pin} {
    set iterm [[eco_find_inst $register] findITerm $pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $::eco_block "eco_[llength $::eco_nets]_$pin"]
        $iterm connect $net
    }
    return $net
}

# Every switching port of the partition meets one buffer, whose output stands for the port.
proc eco_port_net {port} {
    set net [[$::eco_block findBTerm $port] getNet]
    set loads [$net getITerms]
    if {[llength $loads] == 1 && [string match BUF* [[[lindex $loads 0] getInst] getMaster] getName]]} {
        return [[[lindex $loads 0] getInst] findITerm Y] getNet]
    }
    return $net
}

proc eco_constant {value} {
    if {![dict exists $::eco_ties $value]} {
        set cell [expr {$value ? "TIEHIx1_ASAP7_75t_R" : "TIELOx1_ASAP7_75t_R"}]
        set pin [expr {$value ? "H" : "L"}]
        eco_cell eco_tie_$value $cell constant
        set net [eco_net eco_tie_${value}_net]
        eco_connect eco_tie_$value $pin $net
        dict set ::eco_ties $value $net
    }
    return [dict get $::eco_ties $value]
}

# Gates left without a load by a rewired pin are removed, back to the registers.
proc eco_sweep {net} {
    if {$net eq "NULL"} {
        return
    }
    set driver NULL
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver $iterm
        } else {
            return
        }
    }
    if {[llength [$net getBTerms]]} {
        return
    }
    lappend ::eco_nets [$net getName]
    if {$driver eq "NULL"} {
        odb::dbNet_destroy $net
        return
    }
    set inst [$driver getInst]
    if {[regexp {^(DFF|SDF|DHL|DLL|ICG)} [[$inst getMaster] getName]]} {
        return
    }
    set inputs {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            lappend inputs [$iterm getNet]
        }
    }
    lappend ::eco_removed [$inst getName]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    foreach input [lsort -unique $inputs] {
        eco_sweep $input
    }
}

# A new register's D pin has no net yet.
proc eco_rewire_d {register net} {
    set iterm [[eco_find_inst $register] findITerm D]
    set old [$iterm getNet]
    lappend ::eco_nets [$net getName]
    if {$old ne "NULL"} {
        $iterm disconnect
        lappend ::eco_nets [$old getName]
    }
    $iterm connect $net
    eco_sweep $old
}

# The new register is the scan twin of its synthesized flop, clocked and scan-enabled as its
# neighbour, and goes into the chain just ahead of it.
proc eco_new_register {register master like} {
    if {![regexp {^DFF([HL])QNx([0-9]+)_ASAP7_75t_(.*)$} $master -> edge drive vt]} {
        error "eco: no scan twin for $master"
    }
    set twin [[ord::get_db] findMaster SDF${edge}x${drive}_ASAP7_75t_$vt]
    set neighbour [eco_find_inst $like]
    set inst [odb::dbInst_create $::eco_block $twin [string map {[ \\[ ] \\]} $register]]
    dict set ::eco_new $register $inst
    foreach pin {CLK SE SI} {
        [$inst findITerm $pin] connect [[$neighbour findITerm $pin] getNet]
    }
    set link [odb::dbNet_create $::eco_block "eco_scan_[llength $::eco_nets]"]
    [$inst findITerm QN] connect $link
    [$neighbour findITerm SI] disconnect
    [$neighbour findITerm SI] connect $link
    lappend ::eco_nets [$link getName] [[[$inst findITerm SI] getNet] getName]
    lappend ::eco_chain_link [$inst getName]
}

# New cells start at the middle of the placed cells that they connect to, and legalization moves
# them into free rows.
proc eco_end {} {
    set pending [dict values $::eco_new]
    while {[llength $pending]} {
        set left {}
        foreach inst $pending {
            set xs {}
            set ys {}
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
                    continue
                }
                foreach other [$net getITerms] {
                    set neighbour [$other getInst]
                    if {$neighbour ne $inst && [$neighbour getPlacementStatus] ni {NONE UNPLACED}} {
                        lassign [$neighbour getLocation] x y
                        lappend xs $x
                        lappend ys $y
                    }
                }
            }
            if {[llength $xs]} {
                $inst setLocation [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}] \
                    [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
                $inst setPlacementStatus PLACED
            } else {
                lappend left $inst
            }
        }
        if {[llength $left] == [llength $pending]} {
            error "eco: [llength $left] new cells connect to nothing placed"
        }
        set pending $left
    }

    # A few rounds move each new cell to the middle of all its neighbours, new ones too, which
    # shortens the wires between the cells of a cone whose registers lie far apart.
    for {set round 0} {$round < 5} {incr round} {
        foreach inst [dict values $::eco_new] {
            set xs {}
            set ys {}
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} {
                    continue
                }
                foreach other [$net getITerms] {
                    set neighbour [$other getInst]
                    if {$neighbour ne $inst} {
                        lassign [$neighbour getLocation] x y
                        lappend xs $x
                        lappend ys $y
                    }
                }
            }
            if {[llength $xs]} {
                $inst setLocation [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}] \
                    [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
            }
        }
    }
    puts "eco: patch added [dict size $::eco_new] cells and removed [llength $::eco_removed]"
}

# The chain that a new register joined: its scan output is followed to the next scan input or lockup
# latch, through repeaters and inverters, and so on to a scan output port.
proc eco_next_scan {net} {
    set front [list $net]
    for {set depth 0} {$depth < 8} {incr depth} {
        set next_front {}
        foreach net $front {
            foreach bterm [$net getBTerms] {
                if {[string match scan_out* [$bterm getName]]} {
                    return [list port [$bterm getName]]
                }
            }
            foreach iterm [$net getITerms] {
                set master [[[$iterm getInst] getMaster] getName]
                set pin [[$iterm getMTerm] getName]
                if {$pin eq "SI" || ([regexp {^(DLL|DHL)} $master] && $pin eq "D")} {
                    return [list cell [$iterm getInst]]
                }
            }
            foreach iterm [$net getITerms] {
                set master [[[$iterm getInst] getMaster] getName]
                if {[regexp {^(BUF|HB|INV)} $master] && [[$iterm getMTerm] getName] eq "A"} {
                    lappend next_front [[[$iterm getInst] findITerm Y] getNet]
                }
            }
        }
        set front $next_front
    }
    return {}
}

proc eco_chain_port {inst} {
    for {set steps 0} {$steps < 100000} {incr steps} {
        set output NULL
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal]} {
                set output [$iterm getNet]
            }
        }
        set found [eco_next_scan $output]
        if {![llength $found]} {
            error "eco: the chain after [$inst getName] ends"
        }
        lassign $found kind value
        if {$kind eq "port"} {
            return $value
        }
        set inst $value
    }
    error "eco: no scan output after [$inst getName]"
}
