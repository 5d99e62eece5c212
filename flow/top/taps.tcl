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

# PARTITION INSERTION
# A partition tap counts its pin arrival plus the insertion inside the partition, which its timing view gives as
# the core_clk clock tree paths against the slew at the pin: the earliest and the latest flop. The late derate
# applies to them as to any cell.
proc view_table {path kind} {
    set text [read [open $path]]
    set start [string first {pin("core_clk")} $text]
    set arc [string first "timing_type : ${kind}_clock_tree_path;" $text $start]
    if {$start < 0 || $arc < 0} {
        error "no core_clk $kind clock tree path in $path"
    }
    regexp {cell_rise\((\w+)\) \{\s*values\("([^"]*)"\)} [string range $text $arc end] -> template values
    set values [split [string map {" " ""} $values] ,]
    if {$template eq "scalar"} {
        return [list {0} $values]
    }
    set at [string first "lu_table_template($template)" $text]
    regexp {index_1\("([^"]*)"\)} [string range $text $at end] -> index
    return [list [split [string map {" " ""} $index] ,] $values]
}

proc partition_insertion {kind slew} {
    lassign [dict get $::partition_tables $kind] index values
    if {[llength $index] == 1 || $slew <= [lindex $index 0]} {
        return [lindex $values 0]
    }
    for {set i 1} {$i < [llength $index]} {incr i} {
        if {$slew <= [lindex $index $i] || $i == [llength $index] - 1} {
            set x0 [lindex $index [expr {$i - 1}]]
            set x1 [lindex $index $i]
            set y0 [lindex $values [expr {$i - 1}]]
            set y1 [lindex $values $i]
            return [expr {$y0 + ($y1 - $y0) * ($slew - $x0) / ($x1 - $x0)}]
        }
    }
}

set partition_tables [dict create min [view_table $::env(TOP_PORT_VIEW) min] max [view_table $::env(TOP_PORT_VIEW) max]]
set late_derate 1.05

# TAPS IN THE DATABASE
# A tap is the last stage of a chain, trunk_NAME_tap. Its sinks are found through the buffers of its leaf tree. The
# core_clk taps and the scan_clk taps at the partitions' scan_clk pins are balanced apart.
proc tap_insts {{kind core}} {
    set taps {}
    foreach inst [$::block getInsts] {
        if {[regexp {^trunk_(\w+)_tap$} [$inst getName] -> name] && [string match scan* $name] == ($kind eq "scan")} {
            dict set taps $name $inst
        }
    }
    return $taps
}

proc tap_sinks {inst} {
    set sinks {}
    set nets [list [[$inst findITerm Y] getNet]]
    while {[llength $nets]} {
        set next {}
        foreach net $nets {
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} {
                    continue
                }
                set load [$iterm getInst]
                if {[regexp {^(BUF|INV)} [[$load getMaster] getName]]} {
                    lappend next [[$load findITerm Y] getNet]
                } else {
                    lappend sinks $iterm
                }
            }
        }
        set nets $next
    }
    return $sinks
}

proc sink_pins {iterms} {
    set pins {}
    foreach iterm $iterms {
        lappend pins [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    }
    return $pins
}

# A tap's latest late arrival, with the partition's latest flop behind its pin. Taps are balanced on it, since the
# limit holds every sink; each tap's own tree keeps its spread.
proc tap_arrival {pins} {
    set latest 0.0
    foreach pin $pins {
        set value [get_property $pin arrival_max_rise]
        if {[get_property [get_cells -of_objects $pin] ref_name] eq "arda_port"} {
            set value [expr {$value + $::late_derate * [partition_insertion max [get_property $pin slew_max_rise]]}]
        }
        set latest [expr {max($latest, $value)}]
    }
    return $latest
}

# In functional mode scan_clk is held low, so its taps are timed against a clock of their own for a while. Each
# partition's scan_clk pin should see the clock when its core_clk pin does in shift mode, where the root mux passes
# scan_clk into the core trunk; the core_clk pin's arrival in functional mode stands in for that.
proc scan_offsets {} {
    unset_case_analysis [get_ports scan_clk]
    create_clock -name scan_probe -period 894 [get_ports scan_clk]
    set_propagated_clock [get_clocks scan_probe]
    set offsets {}
    dict for {name inst} [tap_insts scan] {
        regexp {(\d)$} $name -> n
        dict set offsets $name [expr {[get_property [get_pins u_port$n/core_clk] arrival_max_rise] - \
            [get_property [get_pins u_port$n/scan_clk] arrival_max_rise]}]
    }
    delete_clock [get_clocks scan_probe]
    set_case_analysis 0 [get_ports scan_clk]
    return $offsets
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
    dict for {name offset} [scan_offsets] {
        puts $report [format "%-10s %4d pads  scan_clk pin %+6.1f ps from the core_clk pin" $name [llength [pad_insts $name]] \
            [expr {-$offset}]]
    }
    close $report
}

# PADS
# Delay buffers go in just ahead of a tap's last stage. LVT buffers are used, so that the pads follow the
# partition's LVT tree from corner to corner.
set pad_cell BUFx2_ASAP7_75t_L

proc pad_insts {name} {
    set pads {}
    foreach inst [$::block getInsts] {
        if {[string match trunk_${name}_pad* [$inst getName]]} {
            lappend pads $inst
        }
    }
    return $pads
}

proc add_pad {name} {
    set tap [$::block findInst trunk_${name}_tap]
    set input [[$tap findITerm A] getNet]
    set index 0
    while {[$::block findInst trunk_${name}_pad$index] ne "NULL"} {
        incr index
    }
    set output [new_net trunk_${name}_pad$index]
    lassign [centre_um [$tap getBBox]] x y
    [$tap findITerm A] disconnect
    set pad [new_buffer trunk_${name}_pad$index $::pad_cell $x $y $input $output]
    [$tap findITerm A] connect $output
    return [list $pad $output]
}

# The pad nearest the tap goes first: the tap takes over the pad's input net.
proc remove_pad {name} {
    set tap [$::block findInst trunk_${name}_tap]
    set output [[$tap findITerm A] getNet]
    set pad [[$output getFirstOutput] getInst]
    if {![string match trunk_${name}_pad* [$pad getName]]} {
        return 0
    }
    set input [[$pad findITerm A] getNet]
    [$tap findITerm A] disconnect
    odb::dbInst_destroy $pad
    odb::dbNet_destroy $output
    [$tap findITerm A] connect $input
    return 1
}
