set_thread_count $::env(THREADS)
set build $::env(PORT_BUILD)
source $::env(LAYOUT_HOOKS)

proc read_timing {} {
    foreach lib $::env(SLOW_LIB_FILES) {
        read_liberty $lib
    }
}

proc read_constraints {} {
    read_sdc $::env(PORT_SDC)
    source $::env(SET_RC_TCL)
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
