source [file dirname [info script]]/read.tcl
read_db $::env(TOP_OUT)/routed.odb
source [file dirname [info script]]/timing.tcl
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
source [file dirname [info script]]/taps.tcl

# EXTRACTED TRUNK
# This session only measures: extraction drops the router's patches, so the routed database is changed and saved
# in a session of its own.
set_extraction_rules_file $platform/rcx_patterns.rules
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(TOP_OUT)/balance.spef
foreach corner {ss ff} {
    read_spef -corner $corner $::env(TOP_OUT)/balance.spef
}
report_stage balance
tap_report $reports/balance_taps_before.txt

# BALANCE
# The taps are balanced again, now on extracted wires. A pad's delay is the mean over the chains that have pads,
# from the second pad's input to the last one's: the first pad takes the slow slew of the wire before it, and the
# last one drives the tap, so neither is the delay that one pad more or less makes. The target is the latest tap once its own pads are taken off, so that
# pads are taken off where the placement estimates asked for too many. Counts round down and keep a guard of 5 ps,
# since the nets routed again after the change move a tap by up to that much.
set arrival {}
set floor {}
set pad_total 0
set pad_span 0.0
dict for {name inst} [tap_insts] {
    dict set arrival $name [tap_arrival [sink_pins [tap_sinks $inst]]]
    set pads [llength [pad_insts $name]]
    if {$pads >= 3} {
        set span [expr {[get_property [sta::find_pin trunk_${name}_pad[expr {$pads - 1}]/A] arrival_max_rise] - \
            [get_property [sta::find_pin trunk_${name}_pad1/A] arrival_max_rise]}]
        set pad_span [expr {$pad_span + $span}]
        incr pad_total [expr {$pads - 2}]
    }
    dict set floor $name $pads
}
set pad_delay [expr {$pad_span / $pad_total}]
dict for {name pads} $floor {
    dict set floor $name [expr {[dict get $arrival $name] - $pads * $pad_delay}]
}
set target [tcl::mathfunc::max {*}[dict values $floor]]
set guard 5.0
puts [format "balance: taps %.1f to %.1f ps on extracted wires, pad delay %.1f ps, target %.1f ps" \
    [tcl::mathfunc::min {*}[dict values $arrival]] [tcl::mathfunc::max {*}[dict values $arrival]] $pad_delay $target]

# PLAN
# A scan_clk tap follows its partition's core_clk pin, which moves with the pads planned for that tap. Its count rounds
# down, so that the scan_clk pin comes no later than the core_clk pin: in each partition the lockup latch that ends
# the core side of chain 0 feeds the falling-edge rx_capture flop on the same edge, and flat timing at FF missed
# that hold by 24.2 ps with the scan_clk pin 12.3 ps after the core_clk pin.
set counts {}
dict for {name value} $arrival {
    dict set counts $name [expr {int(floor(($target - $guard - $value) / $pad_delay))}]
}
dict for {name offset} [scan_offsets] {
    regexp {(\d)$} $name -> n
    set offset [expr {$offset + [dict get $counts port$n] * $pad_delay}]
    dict set counts $name [expr {int(floor($offset / $pad_delay))}]
}
set plan [open $::env(TOP_OUT)/balance_plan.txt w]
dict for {name count} $counts {
    puts $plan "$name $count"
}
close $plan
