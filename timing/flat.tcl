# ============================================================
# flat.tcl : flat timing of rdc_top with its partitions
# ============================================================

source [file dirname [info script]]/design.tcl

set mode   [setting MODE func]
set corner [setting CORNER slow]
set report [setting REPORT $build_dir/timing/flat_${mode}_${corner}.rpt]

read_corner $corner

# ------------------------------------------------------------
# Netlists
# ------------------------------------------------------------
set chan_netlist [setting CHAN_NETLIST $build_dir/rdc_chan/final.v]
set top_netlist  [setting TOP_NETLIST  $build_dir/rdc_top/eco.v]
link_netlists rdc_top [list $chan_netlist $top_netlist]

set partitions [partition_instances rdc_chan]
if {![llength $partitions]} {
  error "$top_netlist holds no instance of rdc_chan"
}

# ------------------------------------------------------------
# Parasitics
# ------------------------------------------------------------
# WITHOUT_SPEF=1 leaves every wire ideal, for netlists written before
# routing. The sign-off targets never set it.
set chan_spef [setting CHAN_SPEF $build_dir/rdc_chan/final.spef]
set top_spef  [setting TOP_SPEF  $build_dir/rdc_top/eco.spef]
if {[setting WITHOUT_SPEF 0]} {
  set parasitics none
} else {
  read_parasitics $top_spef $partitions $chan_spef
  check_annotation
  set parasitics "$top_spef, $chan_spef at [join $partitions {, }]"
}

# ------------------------------------------------------------
# Constraints
# ------------------------------------------------------------
set ::clock_tree_built 1
strict {read_sdc $root/constraints/rdc_top.$mode.sdc}
set_propagated_clock [all_clocks]

# ------------------------------------------------------------
# Reports
# ------------------------------------------------------------
sta::redirect_file_begin $report
sta::report_line "Flat timing of rdc_top, $mode mode, $corner corner"
sta::report_line "netlists    $top_netlist, $chan_netlist"
sta::report_line "parasitics  $parasitics"
sta::report_line ""

set summary "summary $mode $corner"
foreach {check side} {setup max hold min} {
  set worst   [sta::worst_slack -$side]
  set total   [sta::total_negative_slack -$side]
  set failing [sta::endpoint_violation_count $side]
  sta::report_line [format "%-6s worst slack %9.1f  tns %11.1f  failing endpoints %d" $check $worst $total $failing]
  append summary [format " %.1f %.1f %d" $worst $total $failing]
}
sta::report_line ""

report_checks -path_delay max -group_path_count 10 -format end
report_checks -path_delay min -group_path_count 10 -format end
report_checks -path_delay max -fields {slew capacitance fanout} -digits 1
report_checks -path_delay min -fields {slew capacitance fanout} -digits 1

sta::report_line "$summary [expr {$parasitics eq "none" ? "ideal" : "spef"}]"
sta::redirect_file_end
