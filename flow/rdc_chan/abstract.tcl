# ============================================================
# abstract.tcl : partition abstract for the top
# ============================================================

source [file dirname [info script]]/../open.tcl
open_stage

# Occupied layers are blocked whole, so the top routes over the partition
# on M7 only.
write_abstract_lef -bloat_occupied_layers $::env(OUT)
