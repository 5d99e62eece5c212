source flow/port/common.tcl
read_db $build/placed.odb

# ABSTRACT
# Every layer that the partition uses (M1 to M6) is blocked over its whole outline, so the top
# reaches it only at its pins and routes over it on M7.
write_abstract_lef -bloat_occupied_layers $build/arda_port.lef
