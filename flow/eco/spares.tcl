# Spare groups: each group's inputs are tied low by its own tie cell, and its outputs are left open.
# The cells start on the group's site and are legalized into free rows around it.
proc add_spare_groups {sites_file} {
    set block [ord::get_db_block]
    set micron [$block getDbUnitsPerMicron]
    set mix {}
    set groups {}
    set stream [open $sites_file]
    foreach line [split [read $stream] \n] {
        switch -- [lindex $line 0] {
            mix { lappend mix [lindex $line 1] [lindex $line 2] }
            group { lappend groups [lrange $line 1 end] }
        }
    }
    close $stream
    if {![llength $mix] || ![llength $groups]} {
        error "spares: no mix or no groups in $sites_file"
    }
    set added {}
    foreach group $groups {
        lassign $group name region x y
        set prefix spare_$name
        set tie [odb::dbInst_create $block [[ord::get_db] findMaster TIELOx1_ASAP7_75t_R] ${prefix}_tie_lo]
        set low [odb::dbNet_create $block ${prefix}_lo]
        [$tie findITerm L] connect $low
        set members [list $tie]
        foreach {cell count} $mix {
            set master [[ord::get_db] findMaster $cell]
            if {$master eq "NULL"} {
                error "spares: no cell $cell"
            }
            set kind [string tolower [lindex [split $cell _] 0]]
            for {set index 0} {$index < $count} {incr index} {
                set inst [odb::dbInst_create $block $master ${prefix}_${kind}_$index]
                foreach mterm [$master getMTerms] {
                    if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] ni {POWER GROUND}} {
                        [$inst findITerm [$mterm getName]] connect $low
                    }
                }
                lappend members $inst
            }
        }
        foreach inst $members {
            $inst setLocation [expr {round($x * $micron)}] [expr {round($y * $micron)}]
            $inst setPlacementStatus PLACED
        }
        lappend added {*}$members
    }
    return $added
}
