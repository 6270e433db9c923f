# ============================================================
# place.tcl : repair at the slow corner and legal placement
# ============================================================

source [file dirname [info script]]/open.tcl
open_stage 1

set_routing_layers -signal M2-$::env(TOP_LAYER) -clock M4-$::env(TOP_LAYER)
estimate_parasitics -placement

# ------------------------------------------------------------
# Electrical repair
# ------------------------------------------------------------
# Buffers on nets that cross a partition land over it, far from any row,
# so they are legalized before setup repair sees their wires.
repair_design
detailed_placement -max_displacement {150 150}
estimate_parasitics -placement

# ------------------------------------------------------------
# Setup repair
# ------------------------------------------------------------
# LVT first: SLVT is withheld until the LVT pass is done, then let in for
# the paths that still fail.
set slvt_cells [get_lib_cells *_ASAP7_75t_SL]
set_dont_use $slvt_cells
repair_timing -setup -skip_vt_swap -repair_tns 100
unset_dont_use $slvt_cells
repair_timing -setup -repair_tns 100

# ------------------------------------------------------------
# Legal placement and supplies
# ------------------------------------------------------------
detailed_placement
check_placement -verbose
global_connect
foreach net {VDD VSS} {
  check_power_grid -net $net
}

# ------------------------------------------------------------
# Reports
# ------------------------------------------------------------
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_design_area
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay max -fields {fanout capacitance slew} -digits 1

# Every endpoint must be constrained before the database is passed on
if {![check_setup -verbose]} {
  error "constraints leave ports or endpoints untimed"
}

save_stage
