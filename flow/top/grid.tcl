source [file dirname [info script]]/read.tcl
read_db $::env(TOP_OUT)/floorplan.odb

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# TOP GRID
# Rails on M1 and M2 reach M5 and M6 straps in the top's own rows; an M7 to M9 mesh runs over everything, fed
# from the bumps on M9.
define_pdn_grid -name top -voltage_domains CORE -pins M9
add_pdn_stripe -grid top -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 2.58 -pitch 5.4 -offset 1.5
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 2.412 -pitch 5.4 -offset 1.5
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 4.856 -pitch 10.8 -offset 2.7
add_pdn_stripe -grid top -layer M8 -width 1.6 -spacing 9.2 -pitch 21.6 -offset 5.4
add_pdn_stripe -grid top -layer M9 -width 1.6 -spacing 9.2 -pitch 21.6 -offset 5.4
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
# The kit's V6 and V8 spacing rules need these cut pitches; the default arrays break them.
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# BANKS
# The top's M5 straps cross each bank and drop onto its M4 rails.
define_pdn_grid -name banks -macro -cells fakeram_256x128 -voltage_domains CORE -halo {0.5 0.5 0.5 0.5}
add_pdn_connect -grid banks -layers {M4 M5}

# PARTITIONS
# The M7 straps join each partition's M6 supply pins.
define_pdn_grid -name partitions -macro -cells arda_port -voltage_domains CORE
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch 0.078

pdngen

# CHECK
foreach net {VDD VSS} {
    check_power_grid -net $net -floorplanning -error_file $::env(TOP_OUT)/grid_$net.rpt
}

write_db $::env(TOP_OUT)/grid.odb
