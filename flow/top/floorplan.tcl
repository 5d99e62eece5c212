source [file dirname [info script]]/read.tcl

read_verilog $::env(TOP_NETLIST)
link_design arda_mlse
read_sdc $::env(TOP_SDC)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc um {value} {
    return [expr {double($value) / $::dbu}]
}

proc dbu {value} {
    return [expr {round($value * $::dbu)}]
}

proc snap {value step {origin 0.0}} {
    return [expr {$origin + round(($value - $origin) / $step) * $step}]
}

proc insts_of {master} {
    set found {}
    foreach inst [$::block getInsts] {
        if {[[$inst getMaster] getName] eq $master} {
            lappend found $inst
        }
    }
    return $found
}

# DIE
# The die follows from the partition outline. Across: four partitions and three channels, from x = 8 um, with the
# same margin at the east edge. Up: partition row, channel, south bank row, spine, north bank row, channel,
# partition row.
set port_master [[ord::get_db] findMaster arda_port]
set port_width [um [$port_master getWidth]]
set port_height [um [$port_master getHeight]]
set bank_master [[ord::get_db] findMaster fakeram_256x128]
set bank_width [um [$bank_master getWidth]]
set bank_height [um [$bank_master getHeight]]
set m5_pitch 0.048
set channel_max 12.0
set port_x0 [snap 8.0 $m5_pitch]
set port_pitch [expr {floor(($port_width + $channel_max) / $m5_pitch) * $m5_pitch}]
set edge_margin 6.5
# The banks move by up to half an M4 pitch onto track, so the band channels start that much under the limit.
set channel_y [expr {$channel_max - 0.06}]
set spine_height 20.0
set band_height [expr {2 * $bank_height + $spine_height}]
set die_width [expr {2 * $port_x0 + 3 * $port_pitch + $port_width}]
set die_height [expr {2 * ($edge_margin + $port_height + $channel_y) + $band_height}]
set core_margin 1.08
set row_height 0.27
set site_width 0.054

initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
source $platform/openRoad/make_tracks.tcl
set spine_top [expr {$die_height / 2 + $spine_height / 2}]
set spine_bottom [expr {$die_height / 2 - $spine_height / 2}]

# PARTITIONS
# North copies sit R0 with their inner edge down, south copies MX with it up. Their M5 pins stay on track, since
# each partition's left edge lies on the M5 pitch.
set port_box {}
foreach inst [insts_of arda_port] {
    if {![regexp {^u_port(\d)$} [$inst getName] -> n]} {
        error "unexpected partition [$inst getName]"
    }
    set x [expr {$port_x0 + ($n % 4) * $port_pitch}]
    if {$n < 4} {
        set y [expr {$die_height - $edge_margin - $port_height}]
        set orient R0
    } else {
        set y $edge_margin
        set orient MX
    }
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
    dict set port_box $n [list $x $y [expr {$x + $port_width}] [expr {$y + $port_height}]]
}
puts [format "die %.3f x %.3f um; partitions %.3f x %.3f um at a pitch of %.3f um: channels %.3f um between them, %.3f um to the band" \
    $die_width $die_height $port_width $port_height $port_pitch [expr {$port_pitch - $port_width}] $channel_y]

# SRAM BANKS
# Each group lies under its partition as two facing pairs, banks 0 and 1 under the write half and banks 2 and 3
# under the read half. The left bank of a pair is mirrored about Y so that both pin edges face the pin channel,
# and the south row is mirrored about X so that clock and address pins face the partition.
set pin_channel 14.04
set m4_pitch 0.048
set m4_offset 0.012
set clock_box [[lindex [[$bank_master findMTerm clk] getMPins] 0] getBBox]
set clock_y [um [expr {([$clock_box yMin] + [$clock_box yMax]) / 2}]]
foreach inst [insts_of fakeram_256x128] {
    if {![regexp {^u_bank_group(\d)\.u_bank(\d)\.u_ram$} [$inst getName] -> n bank]} {
        error "unexpected bank [$inst getName]"
    }
    lassign [dict get $port_box $n] port_left
    set pair_centre [expr {$port_left + ($bank < 2 ? 0.25 : 0.75) * $port_width}]
    set left_of_channel [expr {$bank % 2 == 0}]
    if {$left_of_channel} {
        set x [expr {$pair_centre - $pin_channel / 2 - $bank_width}]
    } else {
        set x [expr {$pair_centre + $pin_channel / 2}]
    }
    set x [snap $x $site_width]

    # The pins sit on M4 tracks when the clock pin does.
    if {$n < 4} {
        set orient [expr {$left_of_channel ? "MY" : "R0"}]
        set pin_y [expr {$spine_top + $clock_y}]
    } else {
        set orient [expr {$left_of_channel ? "R180" : "MX"}]
        set pin_y [expr {$spine_bottom - $clock_y}]
    }
    set miss [expr {$pin_y - [snap $pin_y $m4_pitch $m4_offset]}]
    set y [expr {($n < 4 ? $spine_top : $spine_bottom - $bank_height) - $miss}]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
}

# ROOT REGION
# An exclusive fence beside the core_clk pin at the west end of the spine holds the test clock mux, the 17
# regional gates and the register that drives each gate's enable. The sequencers and the reset pipeline stay
# outside it, since they drive partitions across the die.
set root_cells {}
set root_area 0.0
foreach inst [$block getInsts] {
    if {[regexp {^u_clock_root\.(u_clock_mux\.|u_g_|(port|bank|top)_gate_enable)} [$inst getName]]} {
        lappend root_cells $inst
        set master [$inst getMaster]
        set root_area [expr {$root_area + [um [$master getWidth]] * [um [$master getHeight]]}]
    }
}
set root_utilization 0.40
set root_height [expr {40 * $row_height}]
set root_width [snap [expr {max(8.0, $root_area / $root_utilization / $root_height)}] $site_width]
set root_left [expr {$core_margin + 1.08}]
set root_bottom [snap [expr {$die_height / 2 - $root_height / 2}] $row_height $core_margin]
set root_right [expr {$root_left + $root_width}]
set root_top [expr {$root_bottom + $root_height}]
set region [odb::dbRegion_create $block root_region]
$region setRegionType EXCLUSIVE
odb::dbBox_create $region [dbu $root_left] [dbu $root_bottom] [dbu $root_right] [dbu $root_top]
set group [odb::dbGroup_create $region root_group]
foreach inst $root_cells {
    $group addInst $inst
}
puts [format "root region %.2f x %.2f um at (%.2f, %.2f) for %d cells of %.1f um2" \
    $root_width $root_height $root_left $root_bottom [llength $root_cells] $root_area]

# TRUNK ROOM
# The middle of the spine is kept free of cells for the core clock trunk and its repeaters.
set trunk_half_height [expr {5 * $row_height}]
create_blockage -soft -region [list [expr {$root_right + 4.0}] [expr {$die_height / 2 - $trunk_half_height}] \
    [expr {$die_width - $core_margin - 2.0}] [expr {$die_height / 2 + $trunk_half_height}]]

# PINS
# Receive and transmit pins lie on the die edge straight out from the partition pin that they feed, rx in each
# partition's west half and tx in its east half. Each partition's two scan chains enter and leave at the same edge,
# in the channel east of it. The rest sit at mid-height of the west edge: core_clk at the spine's centre, the APB
# pins to the north of it and the test controls to the south.
set pin_step [expr {6 * $m4_pitch}]
set west_north {core_rst_n apb_clk apb_presetn apb_psel apb_penable apb_pwrite}
set west_south {scan_clk test_mode scan_en}
set apb_buses {}
foreach bterm [$block getBTerms] {
    if {[regexp {^apb_p(addr|wdata|rdata)\[} [$bterm getName]]} {
        lappend apb_buses [$bterm getName]
    }
}
lappend west_north {*}[lsort -dictionary $apb_buses]
lappend west_north apb_pready apb_pslverr
set centre [snap [expr {$die_height / 2}] $m4_pitch $m4_offset]
place_pin -pin_name core_clk -layer M4 -location [list 0 $centre] -force_to_die_boundary
set step 0
foreach name $west_north {
    incr step
    place_pin -pin_name $name -layer M4 -location [list 0 [expr {$centre + $step * $pin_step}]] -force_to_die_boundary
}
set step 0
foreach name $west_south {
    incr step
    place_pin -pin_name $name -layer M4 -location [list 0 [expr {$centre - $step * $pin_step}]] -force_to_die_boundary
}

dict for {n box} $port_box {
    lassign $box port_left port_bottom port_right
    set x [expr {$port_right + 2.0}]
    set y [expr {$n < 4 ? $die_height : 0}]
    foreach chain [list [expr {2 * $n}] [expr {2 * $n + 1}]] {
        foreach name [list "scan_in\[$chain\]" "scan_out\[$chain\]"] {
            place_pin -pin_name $name -layer M5 -location [list [snap $x $m5_pitch 0.012] $y] -force_to_die_boundary
            set x [expr {$x + 2 * $pin_step}]
        }
    }
}

set edge_pins 0
foreach bterm [$block getBTerms] {
    if {![regexp {^(rx|tx)_(clk|rst_n|data)(\d)} [$bterm getName]]} {
        continue
    }
    set partner ""
    foreach iterm [[$bterm getNet] getITerms] {
        if {[[[$iterm getInst] getMaster] getName] eq "arda_port"} {
            set partner $iterm
        }
    }
    if {$partner eq ""} {
        error "[$bterm getName] reaches no partition pin"
    }
    set box [$partner getBBox]
    set x [um [expr {([$box xMin] + [$box xMax]) / 2}]]
    set y [expr {[um [$box yMin]] > $die_height / 2 ? $die_height : 0}]
    place_pin -pin_name [$bterm getName] -layer M5 -location [list $x $y] -force_to_die_boundary
    incr edge_pins
}
puts "$edge_pins receive and transmit pins at the partitions' outer edges"

# TAPS
# Rows stop one site row short of every macro, so that cells leave the banks' pin edges free.
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
    -halo_width_x 1.08 -halo_width_y 0.54

write_db $::env(TOP_OUT)/floorplan.odb
write_def $::env(TOP_OUT)/floorplan.def
