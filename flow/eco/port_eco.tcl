source flow/port/common.tcl
source $::env(ECO_HOOKS)
source flow/eco/spares.tcl
source flow/eco/patch.tcl
read_db $::env(ECO_START)
read_corners
read_tree_constraints
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock $::env(CLOCK_ROUTING_LAYERS)
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) $::env(ROUTING_ADJUSTMENT)
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $build/eco_start.spef
read_spef $build/eco_start.spef
source flow/port/timing_report.tcl
timing_report eco_start

# START STATE
# Every cell of the start database keeps its master and place. Start cells are locked, so that
# legalization moves only new cells, and after the patch repair may buffer their nets but never
# resizes them.
set block [ord::get_db_block]
set start {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "CORE_SPACER"} {
        dict set start [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getPlacementStatus]]
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
        }
    }
}

# Fillers make way for the new cells and come back around them.
remove_fillers
global_route -start_incremental

# PATCH
# The patch copies the changed registers' input cones in, rewires their pins and removes the gates
# left without a load. It names every net that it touched in eco_nets.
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

# CHAIN RECORD
# Each new register lengthens the chain that it joined by one flop.
set longer {}
foreach name $eco_chain_link {
    set chain_port [eco_chain_port [$block findInst $name]]
    regexp {\[([0-9]+)\]$} $chain_port -> joined
    dict incr longer $joined
    puts "eco: [string map {\\ {}} $name] joins the chain of $chain_port"
}
set stream [open $::env(ECO_START_CHAINS)]
set record [split [string trimright [read $stream] \n] \n]
close $stream
set stream [open $build/scan_chains.txt w]
foreach line $record {
    if {[regexp {^chain ([0-9]+): ([0-9]+) flops(.*)$} $line -> chain flops rest] && [dict exists $longer $chain]} {
        set line "chain $chain: [expr {$flops + [dict get $longer $chain]}] flops$rest"
    }
    puts $stream $line
}
close $stream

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
# Setup and hold of every endpoint in both modes, at SS and FF.
repair_eco_timing $::env(SETUP_MARGIN) $::env(HOLD_MARGIN)
detailed_placement
check_placement
global_connect

# NETS TO ROUTE AGAIN
set added {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $start $name]} {
        set state [dict get $start $name]
        if {[list [[$inst getMaster] getName] {*}[$inst getLocation]] ne [lrange $state 0 2]} {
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
global_route -end_incremental -congestion_report_file $build/eco_congestion.rpt -verbose

# FILL AND DETAILED ROUTE
filler_placement $::env(FILL_CELLS)
global_connect
check_placement
allow_unfilled_density
detailed_route -output_drc $build/eco_drc.rpt -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
    -top_routing_layer $::env(MAX_ROUTING_LAYER) -or_seed $::env(ROUTE_SEED)

# SAVE
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $start $name]} {
        $inst setPlacementStatus [lindex [dict get $start $name] 3]
    }
    $inst setDoNotTouch 0
}
save_stage final

# TIMING ON EXTRACTED WIRES
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $build/final.spef
read_spef $build/final.spef
source flow/port/clock_report.tcl
clock_report eco
timing_report eco
unset_case_analysis [get_ports scan_en]
report_check_types -max_slew -max_capacitance -violators > $build/eco_electrical.rpt
set_case_analysis 0 [get_ports scan_en]
run_checks {placement power_grid routed route_violations clocked timed}
