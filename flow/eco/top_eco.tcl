source flow/top/read.tcl
source $::env(ECO_HOOKS)
source flow/eco/spares.tcl
source flow/eco/patch.tcl
read_db $::env(ECO_START)
source flow/top/timing.tcl
set block [ord::get_db_block]
set build $::env(TOP_OUT)
set_extraction_rules_file $platform/rcx_patterns.rules
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/eco_start.spef
read_spef $build/eco_start.spef
report_stage eco_start

# START STATE
# Every cell of the start database keeps its master and place. Start cells are locked, so that
# legalization moves only new cells, and after the patch repair may buffer their nets but never
# resizes them.
set start {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "CORE_SPACER"} {
        dict set start [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getPlacementStatus]]
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
        }
    }
}
remove_fillers
set_global_routing_layer_adjustment M2-M7 0.25
global_route -start_incremental

# PATCH
allow_changed_parasitics
set eco_nets {}
set eco_removed {}
set eco_chain_link {}
source $::env(ECO_PATCH)
set stream [open $build/eco_removed.txt w]
puts $stream [join [lsort $eco_removed] \n]
close $stream
set stream [open $build/eco_patch_nets.txt w]
puts $stream [join [lsort -unique $eco_nets] \n]
close $stream
puts "eco: patch touched [llength [lsort -unique $eco_nets]] nets"
if {[info exists ::env(ECO_PATCH_ONLY)]} {
    exit
}
foreach inst [$block getInsts] {
    if {[dict exists $start [$inst getName]]} {
        $inst setDoNotTouch 1
    }
}

# SPARES
set spares [add_spare_groups $::env(ECO_SPARES)]
foreach inst $spares {
    $inst setDoNotTouch 1
}
puts "eco: [llength $spares] spare cells"

# PLACEMENT
detailed_placement
check_placement
global_connect

# REPAIR
# Slew and capacitance of the new nets first: a cone's registers can lie far apart.
repair_design -slew_margin $::env(ECO_SLEW_MARGIN)
# Setup and hold of every endpoint in both modes, at SS and FF, with the hold cells of the flow.
unset_dont_use {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}
repair_eco_timing $::env(ECO_SETUP_MARGIN) $::env(ECO_HOLD_MARGIN)

# LISTED HOLD CELLS
set stream [open $::env(ECO_HOLD_CELLS)]
set hold_cells 0
foreach line [split [read $stream] \n] {
    if {[regexp {^\s*(#|$)} $line]} {
        continue
    }
    lassign $line pin_name cell
    set pin [get_pins -quiet [string map {[ \\[ ] \\]} $pin_name]]
    if {[llength $pin] != 1 || [llength $line] != 2} {
        error "eco: hold cell line not understood or pin not found: $line"
    }
    set inst [$block findInst [file dirname $pin_name]]
    if {$inst eq "NULL"} {
        error "eco: hold cell endpoint not found: $pin_name"
    }
    lassign [$inst getLocation] x y
    set micron [$block getDbUnitsPerMicron]
    # The endpoint keeps its master and place; it is freed only for the new net on its pin.
    $inst setDoNotTouch 0
    insert_buffer -load_pins $pin -buffer_cell $cell -location [list [expr {double($x) / $micron}] [expr {double($y) / $micron}]] \
        -buffer_name eco_hold -net_name eco_hold_net
    $inst setDoNotTouch 1
    incr hold_cells
}
close $stream
puts "eco: $hold_cells listed hold cells"
detailed_placement
check_placement
global_connect

# NETS TO ROUTE AGAIN
set added {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $start $name]} {
        if {[list [[$inst getMaster] getName] {*}[$inst getLocation]] ne [lrange [dict get $start $name] 0 2]} {
            error "eco: start cell $name changed"
        }
    } elseif {[[$inst getMaster] getType] ne "CORE_SPACER"} {
        lappend added $inst
    }
}
foreach inst $added {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
            lappend eco_nets [$net getName]
        }
    }
}
set eco_nets [lsort -unique $eco_nets]
foreach name $eco_nets {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
puts "eco: [llength $added] cells added, [dict size $start] start cells kept, [llength $eco_nets] nets routed again"
global_route -end_incremental -congestion_report_file $reports/eco_congestion.rpt -verbose

# DETAILED ROUTE
# Fillers go in after routing, since the decap cells' M1 can break spacing to routed wires. The ECO's nets
# start at M2, as the partition's do: tied on M1, the spares' inputs broke V0.M1.AUX.3 in every group.
detailed_route -output_drc $reports/eco_drc.rpt -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1
puts "[regexp -all {violation type} [read [open $reports/eco_drc.rpt]]] markers"
filler_placement {FILLER*_ASAP7_75t_*}
global_connect
check_placement

# SAVE
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $start $name]} {
        $inst setPlacementStatus [lindex [dict get $start $name] 3]
    }
    $inst setDoNotTouch 0
}
write_db $build/final.odb
write_def $build/final.def
write_verilog $build/final.v

# TIMING ON EXTRACTED WIRES
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/final.spef
read_spef $build/final.spef
report_stage final
