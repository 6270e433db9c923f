# ============================================================
# pdn.tcl : partition power grid, M6 straps as pins
# ============================================================

source [file dirname [info script]]/../open.tcl
open_stage

# ------------------------------------------------------------
# Supplies
# ------------------------------------------------------------
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ------------------------------------------------------------
# Standard cell grid
# ------------------------------------------------------------
# The M6 straps are the partition's supply pins, joined from the top by
# vias on M7.
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12  -spacing 0.072 -pitch 5.4 -offset 0.300
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# ------------------------------------------------------------
# Register files
# ------------------------------------------------------------
# Their supply pins run across each macro on M4. Extra M5 straps over the
# macros cross those pins at a finer pitch than the core grid.
define_pdn_grid -name memories -macro -cells {fakeregfile_64x64 fakeregfile_32x46} \
  -voltage_domains CORE -halo {1.0 1.0 1.0 1.0}
add_pdn_stripe -grid memories -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 0.6
add_pdn_connect -grid memories -layers {M4 M5}
add_pdn_connect -grid memories -layers {M5 M6}

pdngen

save_stage
