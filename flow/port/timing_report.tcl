# Worst paths of every scene, electrical limits and the totals.
proc timing_report {stage} {
    foreach scene {slow fast shift_slow shift_fast} {
        report_checks -scenes $scene -path_delay max -group_path_count 10 -sort_by_slack -digits 1 \
            > $::build/${stage}_setup_$scene.rpt
        report_checks -scenes $scene -path_delay min -group_path_count 10 -sort_by_slack -digits 1 \
            > $::build/${stage}_hold_$scene.rpt
        foreach side {max min} {
            with_output_to_variable text {report_checks -scenes $scene -path_delay $side -format slack_only -digits 1}
            set slack [tcl::mathfunc::min {*}[regexp -all -inline -line {\-?[0-9]+\.[0-9]+$} $text]]
            puts [format "%s %-10s %s %s ps" $stage $scene [expr {$side eq "max" ? "setup" : "hold"}] $slack]
        }
    }
    report_check_types -max_slew -max_capacitance -max_fanout -violators > $::build/${stage}_electrical.rpt
    report_worst_slack -max -digits 1
    report_worst_slack -min -digits 1
    report_tns -digits 1
    report_design_area
}
