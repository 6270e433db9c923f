# ============================================================
# libraries.tcl : ASAP7 views and corners for every stage
# ============================================================

set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir      $platform_dir/lib/NLDM
set lef_dir      $platform_dir/lef

# Standard cells
# LVT is the main flavour and SLVT the fast one. Only the RVT buffers and
# sequential cells are read, for the port driver and the clock gate that the
# RTL instantiates.
proc cell_libs {corner flavours groups} {
  global lib_dir
  set files {}
  foreach flavour $flavours {
    foreach group $groups {
      lappend files {*}[glob $lib_dir/asap7sc7p5t_${group}_${flavour}_${corner}_nldm_*.lib*]
    }
  }
  return $files
}

set logic_groups {AO INVBUF OA SEQ SIMPLE}

set libs(slow) [concat \
  [cell_libs SS {LVT SLVT} $logic_groups] \
  [cell_libs SS RVT {INVBUF SEQ}]]
set libs(fast) [concat \
  [cell_libs FF {LVT SLVT} $logic_groups] \
  [cell_libs FF RVT {INVBUF SEQ}]]

# Typical, for the partition's own view that sign-off reads
set libs(typical) [concat \
  [cell_libs TT {LVT SLVT} $logic_groups] \
  [cell_libs TT RVT {INVBUF SEQ}]]

# Synthesis maps to LVT at the slow corner
set synth_libs [concat [cell_libs SS LVT $logic_groups] [cell_libs SS RVT SEQ]]

# Memories
# The macros have one typical view, so it serves both corners and carries
# the wider derate of the SDC.
set macro_names {fakeregfile_64x64 fakeregfile_32x46 fakeram7_64x256}
set macro_libs {}
set macro_lefs {}
foreach name $macro_names {
  lappend macro_libs $lib_dir/$name.lib
  lappend macro_lefs $lef_dir/$name.lef
}

# Physical views
set tech_lef  $lef_dir/asap7_tech_1x_201209.lef
set cell_lefs [list \
  $lef_dir/asap7sc7p5t_28_L_1x_220121a.lef \
  $lef_dir/asap7sc7p5t_28_SL_1x_220121a.lef \
  $lef_dir/asap7sc7p5t_28_R_1x_220121a.lef]

# Cells kept out of mapping and repair
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* *_ASAP7_75t_R}
