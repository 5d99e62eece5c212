# Clock arrival at the input and output of every clock gate at the slow corner, derates included,
# the latest register clock pin behind it through the tree's buffers, and the setup slack of its enable.
proc gate_sinks {iterm} {
    set sinks {}
    foreach load [[$iterm getNet] getITerms] {
        if {[$load isOutputSignal]} {
            continue
        }
        set inst [$load getInst]
        if {[string match BUF* [[$inst getMaster] getName]]} {
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal]} {
                    set sinks [concat $sinks [gate_sinks $output]]
                }
            }
        } else {
            lappend sinks [get_pins "[$inst getName]/[[$load getMTerm] getName]"]
        }
    }
    return $sinks
}

proc gate_report {stage} {
    set out [open $::build/${stage}_gates.rpt w]
    puts $out [format "%-48s %6s %8s %8s %8s %8s" gate sinks clk gclk latest enable_slack]
    set gates {}
    foreach cell [get_cells -hier *u_icg] {
        lappend gates [get_full_name $cell]
    }
    foreach inst [lsort $gates] {
        set sinks [gate_sinks [[[ord::get_db_block] findInst $inst] findITerm GCLK]]
        set latest 0.0
        foreach pin $sinks {
            set latest [expr {max($latest, [get_property $pin arrival_max_rise])}]
        }
        puts $out [format "%-48s %6d %8.1f %8.1f %8.1f %8.1f" $inst [llength $sinks] \
            [get_property [get_pins $inst/CLK] arrival_max_rise] [get_property [get_pins $inst/GCLK] arrival_max_rise] \
            $latest [get_property [get_pins $inst/ENA] slack_max]]
    }
    close $out
}
