set_thread_count $::env(THREADS)
set build $::env(PORT_BUILD)
source $::env(LAYOUT_HOOKS)

proc read_timing {} {
    foreach lib $::env(SLOW_LIB_FILES) {
        read_liberty $lib
    }
}

# Stages from the clock tree on time setup at the slow corner and hold at both.
proc read_corners {} {
    # The kit's FF views of XOR2 and XNOR2 add a non-unate arc beside the two unate ones that the SS
    # views have. The timer passes it by, and the unate arcs still time the cells in full.
    allow_fast_view_arcs
    define_corners slow fast
    foreach lib $::env(SLOW_LIB_FILES) {
        read_liberty -corner slow $lib
    }
    foreach lib $::env(FAST_LIB_FILES) {
        read_liberty -corner fast $lib
    }
    set_mode func
}

proc read_constraints {} {
    read_sdc $::env(PORT_SDC)
    source $::env(SET_RC_TCL)
    set_dont_use $::env(DONT_USE_CELLS)
}

# Once the tree stands, the port budgets follow its mean arrival, and shift mode is timed beside
# the functional one, so that repair sees the scan paths with scan_en high. Clock wires are
# estimated on M5, where the tree is routed.
proc read_tree_constraints {} {
    set ::clock_tree_built 1
    read_sdc $::env(PORT_SDC)
    set_mode shift
    define_scene shift_slow -mode shift -liberty $::env(SLOW_LIB_FILES)
    define_scene shift_fast -mode shift -liberty $::env(FAST_LIB_FILES)
    read_sdc $::env(PORT_SHIFT_SDC)
    # Commands that name no scene take the mode's first one. The reports of these stages name theirs.
    allow_first_scene
    set_mode func
    source $::env(SET_RC_TCL)
    set_wire_rc -clock -layer M5
    set_dont_use $::env(DONT_USE_CELLS)
}

# A stage starts from the synthesized netlist or from the database of the stage before.
proc read_design {source} {
    if {[file extension $source] eq ".odb"} {
        read_db $source
        read_timing
    } else {
        read_lef $::env(TECH_LEF)
        foreach lef $::env(SC_LEF) {
            read_lef $lef
        }
        read_timing
        read_verilog $source
        link_design $::env(DESIGN_NAME)
    }
}

proc save_stage {name} {
    write_db $::build/$name.odb
    write_def $::build/$name.def
    write_verilog $::build/$name.v
}

# Port names that match the patterns, with the bits of each bus in ascending order.
proc port_names {patterns} {
    set names {}
    foreach pattern $patterns {
        set matched {}
        foreach bterm [[ord::get_db_block] getBTerms] {
            set name [$bterm getName]
            if {[string match $pattern $name]} {
                regexp {\[([0-9]+)\]$} $name -> bit
                lappend matched [list [regsub {\[[0-9]+\]$} $name {}] [expr {[info exists bit] ? $bit : -1}] $name]
                unset -nocomplain bit
            }
        }
        if {![llength $matched]} {
            error "no port matches $pattern"
        }
        foreach entry [lsort -index 0 [lsort -integer -index 1 $matched]] {
            lappend names [lindex $entry 2]
        }
    }
    return $names
}
