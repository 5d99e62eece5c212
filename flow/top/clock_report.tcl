set missing {}
proc need {path what} {
    if {$path eq "" || ![file exists $path]} {
        lappend ::missing "$what ($path)"
        return 0
    }
    return 1
}

# DESIGN AT SS
# Each level's netlist and parasitics are read, the partitions by their own netlist under their instance path.
# Without the partition's routed netlist its Liberty view stands in, and the flops inside it are left out.
foreach lib $::env(CLOCK_REPORT_LIBS) {
    if {[need $lib "library"]} {
        read_liberty $lib
    }
}
set partitions {u_port0 u_port1 u_port2 u_port3 u_port4 u_port5 u_port6 u_port7}
set port_flat [expr {[need $::env(CLOCK_REPORT_PORT_NETLIST) "partition netlist"] && \
    [need $::env(CLOCK_REPORT_PORT_SPEF) "partition parasitics"]}]
if {$port_flat} {
    read_verilog $::env(CLOCK_REPORT_PORT_NETLIST)
} elseif {[need $::env(CLOCK_REPORT_PORT_LIB) "partition view"]} {
    read_liberty $::env(CLOCK_REPORT_PORT_LIB)
}
if {![need $::env(CLOCK_REPORT_NETLIST) "top netlist"] || ![need $::env(CLOCK_REPORT_SPEF) "top parasitics"]} {
    puts "FAIL: missing [join $missing {, }]"
    exit 2
}
read_verilog $::env(CLOCK_REPORT_NETLIST)
link_design arda_mlse
read_spef $::env(CLOCK_REPORT_SPEF)
if {$port_flat} {
    foreach partition $partitions {
        read_spef -path $partition $::env(CLOCK_REPORT_PORT_SPEF)
    }
}
set ::clock_tree_built 1
read_sdc $::env(CLOCK_REPORT_SDC)
set_propagated_clock [all_clocks]

# REGIONS
# The clock is followed from each region's root through buffers, inverters, the partitions' own gates and muxes,
# down to register and macro clock pins. The root gates of the top each start a region of their own.
proc passes_clock {cell} {
    return [regexp {^(BUF|INV|HB|ICG|AO22)} [get_property [get_lib_cells -of_objects $cell] name]]
}

proc net_loads {net} {
    # Leaf loads of a net, across the levels of the hierarchy.
    set loads {}
    set pins [$net connected_pin_iterator]
    while {[$pins has_next]} {
        set pin [$pins next]
        if {[$pin is_leaf] && [$pin is_load]} {
            lappend loads $pin
        }
    }
    $pins finish
    return $loads
}

proc clock_sinks {root_net} {
    set sinks {}
    set frontier [list $root_net]
    while {[llength $frontier]} {
        set next {}
        foreach net $frontier {
            foreach load [net_loads $net] {
                set cell [get_cells -of_objects $load]
                set name [get_full_name $cell]
                if {[string match u_clock_root.u_g_* $name]} {
                    continue
                }
                if {[passes_clock $cell] && [$load port_name] in {A CLK A1 B1}} {
                    foreach output [get_pins -of_objects $cell -filter "direction == output"] {
                        lappend next [get_nets -of_objects $output]
                    }
                } else {
                    lappend sinks $load
                }
            }
        }
        set frontier $next
    }
    return $sinks
}

set regions [list free u_clock_root.u_clock_mux.u_mux/Y]
foreach kind {port bank} {
    foreach n {0 1 2 3 4 5 6 7} {
        lappend regions g_$kind$n u_clock_root.u_g_$kind$n.u_icg/GCLK
    }
}
lappend regions g_top u_clock_root.u_g_top.u_icg/GCLK
foreach n {0 1 2 3 4 5 6 7} {
    lappend regions rx_clk$n rx_clk$n tx_clk$n tx_clk$n
}

proc arrival {pin} {
    return [get_property $pin arrival_max_rise]
}

# REPORT
set insertion_limit $::env(CLOCK_REPORT_INSERTION)
set skew_limit $::env(CLOCK_REPORT_SKEW)
set port_insertion_limit $::env(CLOCK_REPORT_PORT_INSERTION)
set port_skew_limit $::env(CLOCK_REPORT_PORT_SKEW)
set misses {}
set core_values {}
set partial {}
puts [format "%-9s %6s %8s %8s %8s %8s  %s" region sinks min mean max spread "latest sink"]
foreach {region root} $regions {
    if {[llength [get_pins -quiet $root]]} {
        set root_net [get_nets -of_objects [get_pins $root]]
    } else {
        set root_net [get_nets -quiet $root]
    }
    if {![llength $root_net]} {
        lappend missing "root of $region ($root)"
        continue
    }
    set values {}
    set latest ""
    set inside 0
    foreach sink [clock_sinks $root_net] {
        set cell [get_cells -of_objects $sink]
        if {[get_property [get_lib_cells -of_objects $cell] name] eq "arda_port"} {
            incr inside
        }
        set value [arrival $sink]
        if {$latest eq "" || $value > [arrival $latest]} {
            set latest $sink
        }
        lappend values $value
    }
    if {![llength $values]} {
        lappend missing "sinks of $region"
        continue
    }
    if {$inside} {
        lappend partial $region
    }
    set low [tcl::mathfunc::min {*}$values]
    set high [tcl::mathfunc::max {*}$values]
    set mean [expr {[tcl::mathfunc::double [tcl::mathop::+ {*}$values]] / [llength $values]}]
    puts [format "%-9s %6d %8.1f %8.1f %8.1f %8.1f  %s%s" $region [llength $values] $low $mean $high \
        [expr {$high - $low}] [get_full_name $latest] [expr {$inside ? "  (partition pin, inside left out)" : ""}]]
    if {[string match *x_clk* $region]} {
        if {$high > $port_insertion_limit} {
            lappend misses [format "%s insertion %.1f ps over %s" $region $high $port_insertion_limit]
        }
        if {$high - $low > $port_skew_limit} {
            lappend misses [format "%s skew %.1f ps over %s" $region [expr {$high - $low}] $port_skew_limit]
        }
    } elseif {!$inside} {
        lappend core_values {*}$values
        if {$high > $insertion_limit} {
            lappend misses [format "%s insertion %.1f ps over %s" $region $high $insertion_limit]
        }
    }
}
set core_skew [expr {[tcl::mathfunc::max {*}$core_values] - [tcl::mathfunc::min {*}$core_values]}]
puts [format "core_clk across the block: %d sinks, insertion %.1f to %.1f ps, skew %.1f ps (limits %s and %s)" \
    [llength $core_values] [tcl::mathfunc::min {*}$core_values] [tcl::mathfunc::max {*}$core_values] $core_skew \
    $insertion_limit $skew_limit]
if {$core_skew > $skew_limit} {
    lappend misses [format "core_clk skew %.1f ps over %s" $core_skew $skew_limit]
}
if {[llength $partial]} {
    lappend missing "flops inside the partitions, for [join $partial {, }]"
}

foreach miss $misses {
    puts "MISS: $miss"
}
foreach item $missing {
    puts "MISSING: $item"
}
if {[llength $misses] || [llength $missing]} {
    puts "FAIL"
    exit 1
}
puts "PASS"
exit 0
