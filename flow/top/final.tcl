source [file dirname [info script]]/read.tcl
read_db $::env(TOP_OUT)/eco.odb
source [file dirname [info script]]/timing.tcl

# FILL
# Only fillers go in after routing, since the decap cells' M1 can break spacing to routed wires.
filler_placement {FILLER*_ASAP7_75t_*}
global_connect
check_placement

write_db $::env(TOP_OUT)/final.odb
write_def $::env(TOP_OUT)/final.def
write_verilog $::env(TOP_OUT)/final.v

# TIMING ON EXTRACTED WIRES
set_extraction_rules_file $platform/rcx_patterns.rules
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(TOP_OUT)/final.spef
if {[info exists ::env(TOP_SHIFT_SDC)]} {
    # Scenes of both modes: one reading annotates every scene.
    read_spef $::env(TOP_OUT)/final.spef
} else {
    foreach corner {ss ff} {
        read_spef -corner $corner $::env(TOP_OUT)/final.spef
    }
}
report_stage final

# TAPS ON EXTRACTED WIRES
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
source [file dirname [info script]]/taps.tcl
tap_report $reports/final_taps.txt
