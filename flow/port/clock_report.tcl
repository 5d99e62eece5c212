# Insertion and skew of each clock at both corners of functional mode.
proc clock_report {stage} {
    foreach corner {slow fast} {
        report_clock_latency -corner $corner -digits 1 > $::build/${stage}_latency_$corner.rpt
        report_clock_skew -corner $corner -digits 1 > $::build/${stage}_skew_$corner.rpt
        foreach clock {core_clk rx_clk tx_clk} {
            puts [format "tree %-8s %-4s mean arrival %6.1f ps" $clock $corner [mean_clock_arrival $clock $corner]]
        }
    }
}
