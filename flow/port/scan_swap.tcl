# SCAN FLOPS
# The scan twin keeps the flop's name, so that constraints and the equivalence proof still find it.
# SI stays open until the chains are stitched after global placement.
set block [ord::get_db_block]
set scan_enable [$block findNet scan_en]
set swapped 0

foreach inst [$block getInsts] {
    if {![regexp {^DFF([HL])QNx([0-9])_ASAP7_75t_(R|L|SL)$} [[$inst getMaster] getName] -> edge drive vt]} {
        continue
    }
    set twin [[ord::get_db] findMaster SDF${edge}x${drive}_ASAP7_75t_$vt]
    if {$twin eq "NULL"} {
        error "scan swap: no SDF${edge}x${drive}_ASAP7_75t_$vt for [$inst getName]"
    }
    set name [$inst getName]
    set connections {}
    foreach pin {CLK D QN} {
        lappend connections $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set inst [odb::dbInst_create $block $twin $name]
    foreach {pin net} $connections {
        if {$net ne "NULL"} {
            [$inst findITerm $pin] connect $net
        }
    }
    [$inst findITerm SE] connect $scan_enable
    incr swapped
}
puts "scan swap: $swapped flops"
