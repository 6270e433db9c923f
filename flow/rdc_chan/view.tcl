# ============================================================
# view.tcl : partition timing view at one corner
# ============================================================

source [file dirname [info script]]/../open.tcl

set corner $::env(CORNER)
foreach lib [concat $libs($corner) $macro_libs] {
  read_liberty $lib
}
read_db $::env(IN)

# The port drivers are left to the top, because write_timing_model would
# count them into every arc of the view.
rename set_driving_cell set_driving_cell_unused
proc set_driving_cell {args} {}
read_sdc $::env(SDC)

source $platform_dir/setRC.tcl
estimate_parasitics -placement
write_timing_model -library_name rdc_chan_$corner -cell_name rdc_chan $::env(OUT)
