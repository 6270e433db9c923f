# ============================================================
# synth.tcl : Yosys synthesis onto ASAP7 LVT cells
# ============================================================

yosys -import
source [file dirname [info script]]/libraries.tcl

set design   $::env(DESIGN)
set out_dir  $::env(OUT_DIR)
set period   $::env(CLOCK_PERIOD)

# Read cells, macros and RTL
foreach lib [concat $synth_libs $macro_libs] {
  read_liberty -overwrite -setattr liberty_cell -lib $lib
}

read_slang -D SYNTHESIS --top $design --keep-hierarchy --ignore-assertions {*}$::env(RTL_FILES)
setattr -unset init
hierarchy -check -top $design

# Hardened partitions
# Each copy is elaborated under a name of its own; all copies become one
# empty box of the partition's plain name. The frontend's own blackbox
# option would leave the partition's localparams on every instance, which
# the OpenROAD netlist reader refuses.
set modules [tee -q -s result.string select -list-mod =*]
foreach box $::env(BLACKBOXES) {
  set copies [lsearch -all -inline -glob $modules "$box\$*"]
  foreach copy $copies {
    chtype -map $copy $box
  }
  yosys rename [lindex $copies 0] $box
  foreach copy [lrange $copies 1 end] {
    delete =$copy
  }
  blackbox =$box
}
hierarchy -check -top $design

# Hierarchy
# The units of each level keep their own module, so that instance names
# carry the unit; everything below a unit is flattened into it. The
# frontend names each module after its instance, and a unit with one
# instance gets its plain name back.
synth -top $design -run :fine
set modules [tee -q -s result.string select -list-mod =*]
foreach unit $::env(KEEP_MODULES) {
  set found [lsearch -all -inline -glob $modules "$unit\$*"]
  if {[llength $found] == 1} {
    chtype -map [lindex $found 0] $unit
    yosys rename [lindex $found 0] $unit
    set found $unit
  }
  foreach module $found {
    setattr -mod -set keep_hierarchy 1 $module
  }
}
hierarchy -check -top $design
synth -top $design -flatten -noabc -run coarse:fine
synth -top $design -noabc -run fine:check
opt_clean -purge

# Registers take the name of the signal that they drive
yosys rename -wire

# Flip-flops
# Every flop maps to DFFHQNx1, whose scan twin SDFHx1 replaces it after the
# floorplan. DFFHQx4 would map first and has no scan twin.
set dont_use_args {}
foreach pattern $dont_use_cells {
  lappend dont_use_args -dont_use $pattern
}
set seq_lib [lsearch -inline -glob $synth_libs *SEQ_LVT*]
dfflibmap -liberty $seq_lib {*}$dont_use_args
opt
setundef -zero

# Logic mapping
set liberty_args {}
foreach lib $synth_libs {
  lappend liberty_args -liberty $lib
}
set area_args $liberty_args
foreach lib $macro_libs {
  lappend area_args -liberty $lib
}
set constraints $out_dir/abc.constr
set channel [open $constraints w]
puts $channel "set_driving_cell BUFx2_ASAP7_75t_L"
puts $channel "set_load 3.898"
close $channel

# The flow's speed script without its closing buffering and sizing: the
# buffers it adds (a sixth of the cells) are placed blind, and placement
# repair buffers and sizes with real wires instead.
set script $out_dir/abc.script
set speed_script [open $::env(FLOW_HOME)/scripts/abc_speed.script]
set channel [open $script w]
foreach line [split [read $speed_script] "\n"] {
  if {![regexp {^(buffer|upsize|dnsize)\M} $line]} {
    puts $channel $line
  }
}
close $speed_script
close $channel
abc -script $script {*}$liberty_args {*}$dont_use_args -constr $constraints -D $period
splitnets
opt_clean -purge

# Ties and buffers
hilomap -singleton -hicell TIEHIx1_ASAP7_75t_L H -locell TIELOx1_ASAP7_75t_L L
insbuf -buf BUFx2_ASAP7_75t_L A Y

# Netlist and reports
tee -o $out_dir/synth_check.txt check -mapped
tee -o $out_dir/synth_stat.txt stat -top $design {*}$area_args
write_verilog -noattr -noexpr -nohex -nodec $out_dir/synth.v
