# ============================================================
# taps.tcl : well taps and row cuts beside macros
# ============================================================

source [file dirname [info script]]/open.tcl
open_stage

# Rows are cut a keep-out away from each macro's sides, which leaves its
# pin edge free of cells for pin escape.
tapcell \
  -distance       25 \
  -tapcell_master TAPCELL_ASAP7_75t_L \
  -endcap_master  TAPCELL_ASAP7_75t_L \
  -halo_width_x   $::env(KEEPOUT) \
  -halo_width_y   $::env(MACRO_HALO)

save_stage
