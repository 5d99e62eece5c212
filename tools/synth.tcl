
proc setting {name {default ""}} {
    if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
    if {$default eq ""} { error "synthesis needs $name" }
    return $default
}

set top [setting SYNTH_TOP]
set out [setting SYNTH_OUT]
file mkdir $out

# LIBRARIES
# The first library sets the units (ps, fF), so the macros' views come last.
foreach lib [concat [setting SYNTH_LIBS] [setting SYNTH_MACRO_LIBS { }]] {
    read_liberty $lib
}
foreach lef [setting SYNTH_LEFS] {
    read_lef $lef
}
set_dont_use [setting SYNTH_DONT_USE {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQx4* DFFASRHQN* SDF* ICG* DHL* DLL*}]

# DESIGN
foreach parameter [setting SYNTH_PARAMETERS { }] {
    read_rtl -parameter $parameter
}
foreach module [setting SYNTH_BLACKBOXES { }] {
    read_rtl -blackbox $module
}
read_rtl -top $top {*}[setting SYNTH_SOURCES]

# REGISTERS
# Every register of the text keeps its own flip-flop and polarity, so that the sign-off
# checks and the equivalence proof can pair registers by name.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# CONSTRAINTS
set_thread_count [setting THREADS 4]
read_sdc -read_dir /opt/signoff [setting SYNTH_SDC]

# BUILD
synthesize -stages $out/stages
report_results > $out/results.txt
report_cell_usage > $out/cells.txt
report_estimate -path_count 4 > $out/estimate.txt
write_register_record $out/registers.txt
write_netlist $out/$top.v
