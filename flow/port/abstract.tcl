source flow/port/common.tcl
read_db $build/final.odb

# ABSTRACT
# Every layer that the partition uses (M1 to M6) is blocked over its whole outline, so the top
# reaches it only at its pins and routes over it on M7.
set lef $build/arda_port.lef
write_abstract_lef -bloat_occupied_layers $lef

# The south copies are placed mirrored about X, which the top may do only with a symmetric macro.
set file [open $lef]
set text [read $file]
close $file
if {![regsub {(\n  SIZE [^\n]*\n)} $text "\\1  SYMMETRY X Y ;\n" text]} {
    error "abstract: no SIZE line in $lef"
}
set file [open $lef w]
puts -nonewline $file $text
close $file
