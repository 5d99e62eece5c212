source [file dirname [info script]]/read.tcl
read_db $::env(TOP_OUT)/grid.odb

set block [ord::get_db_block]
set db [ord::get_db]

# SCAN FLOPS
# Every flop of the top becomes the scan flop of the same drive and Vt. The kit's scan flop has more pins than the
# plain one, so each is made anew under its old name, on its old nets, with its enable on scan_en; the scan input
# stays open until the chains are stitched by place.
set scan_enable [[$block findBTerm scan_en] getNet]
set swapped 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(R|L|SL)$} [$master getName] -> drive vt]} {
        continue
    }
    set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
    set name [$inst getName]
    set nets {}
    foreach pin {CLK D QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    set group [$inst getGroup]
    odb::dbInst_destroy $inst

    set scan_inst [odb::dbInst_create $block $scan_master $name]
    dict for {pin net} $nets {
        [$scan_inst findITerm $pin] connect $net
    }
    [$scan_inst findITerm SE] connect $scan_enable
    if {$group ne "NULL"} {
        $group addInst $scan_inst
    }
    incr swapped
}
puts "$swapped flops swapped for scan flops"

global_connect

write_db $::env(TOP_OUT)/scan.odb
