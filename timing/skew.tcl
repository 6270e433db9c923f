# ============================================================
# skew.tcl : clock insertion delay and skew of clk
# ============================================================

source [file dirname [info script]]/design.tcl

set level  [setting LEVEL rdc_chan]
set corner [setting CORNER slow]
set report [setting REPORT $build_dir/timing/skew_${level}_${corner}.rpt]

set chan_netlist [setting CHAN_NETLIST $build_dir/rdc_chan/eco.v]
set top_netlist  [setting TOP_NETLIST  $build_dir/rdc_top/eco.v]
set chan_spef    [setting CHAN_SPEF    $build_dir/rdc_chan/eco.spef]
set top_spef     [setting TOP_SPEF     $build_dir/rdc_top/eco.spef]
set chan_lib     [setting CHAN_LIB     $build_dir/rdc_chan/rdc_chan.$corner.lib]

# ------------------------------------------------------------
# Design of the level
# ------------------------------------------------------------
# The top alone takes the partition's Liberty view as a cell, so it sees
# the clock only up to the partitions' clk pins.
set partitions {}
switch $level {
  rdc_chan {
    read_corner $corner
    link_netlists rdc_chan [list $chan_netlist]
    set spef_files [list $chan_spef]
    set sdc rdc_chan.func.sdc
  }
  rdc_top {
    read_corner $corner $chan_lib
    link_netlists rdc_top [list $top_netlist]
    set spef_files [list $top_spef]
    set sdc rdc_top.func.sdc
  }
  flat {
    read_corner $corner
    link_netlists rdc_top [list $chan_netlist $top_netlist]
    set partitions [partition_instances rdc_chan]
    set spef_files [list $top_spef $chan_spef]
    set sdc rdc_top.func.sdc
  }
  default {
    error "LEVEL must be rdc_chan, rdc_top or flat, not $level"
  }
}

# WITHOUT_SPEF=1 leaves every wire ideal, for netlists written before
# routing. The sign-off targets never set it.
if {[setting WITHOUT_SPEF 0]} {
  set parasitics none
} else {
  read_parasitics [lindex $spef_files 0] $partitions [lindex $spef_files 1]
  check_annotation
  set parasitics [join $spef_files {, }]
}

set ::clock_tree_built 1
strict {read_sdc $root/constraints/$sdc}
set_propagated_clock [all_clocks]

# ------------------------------------------------------------
# Clock arrivals
# ------------------------------------------------------------
# Each pin's insertion delay is taken midway between its early and late
# arrival, as the port budgets measure it.
proc insertion {pin} {
  set early [get_property $pin arrival_min_rise]
  set late  [get_property $pin arrival_max_rise]
  if {![string is double -strict $early] || ![string is double -strict $late]
      || abs($early) > 1e6 || abs($late) > 1e6} {
    error "no clock arrival at [get_full_name $pin]"
  }
  return [expr {($early + $late) / 2.0}]
}

proc statistics {values} {
  set sum 0.0
  foreach value $values {
    set sum [expr {$sum + $value}]
  }
  set minimum [tcl::mathfunc::min {*}$values]
  set maximum [tcl::mathfunc::max {*}$values]
  return [list [llength $values] $minimum [expr {$sum / [llength $values]}] $maximum [expr {$maximum - $minimum}]]
}

set clock [get_clocks clk]
set skew_limit  [setting SKEW_LIMIT [expr {0.05 * [get_property $clock period]}]]
set sram_margin [setting SRAM_MARGIN 30]

# Registers, by the partition that holds them
set registers [dict create]
foreach pin [all_registers -clock $clock -clock_pins] {
  set cell [get_cells -of_objects $pin]
  if {[get_property $cell ref_name] in [concat $macro_names rdc_chan]} continue
  set name  [get_full_name $pin]
  set group [lindex [split $name /] 0]
  if {$group ni $partitions} {
    set group top
  }
  dict lappend registers $group [insertion $pin]
}
if {![dict size $registers]} {
  error "clk reaches no register"
}

# Clock pins of the SRAMs and of the partitions' views
set macro_pins [dict create]
foreach cell [get_cells -hierarchical -quiet -filter "ref_name =~ fake*"] {
  foreach pin [get_pins -quiet -of_objects $cell -filter "direction == input"] {
    if {[lindex [split [get_full_name $pin] /] end] in {clk wclk rclk}} {
      dict lappend macro_pins [get_property $cell ref_name] [list [get_full_name $pin] [insertion $pin]]
    }
  }
}
foreach cell [get_cells -quiet -filter "ref_name == rdc_chan"] {
  if {[get_property $cell liberty_cell] ni {"" NULL}} {
    set pin [get_pins [get_full_name $cell]/clk]
    dict lappend macro_pins rdc_chan [list [get_full_name $pin] [insertion $pin]]
  }
}

set expected(rdc_chan) {fakeregfile_64x64 fakeregfile_32x46}
set expected(rdc_top)  {fakeram7_64x256 rdc_chan}
set expected(flat)     {fakeregfile_64x64 fakeregfile_32x46 fakeram7_64x256}
foreach master $expected($level) {
  if {![dict exists $macro_pins $master]} {
    error "no clock pin of $master found"
  }
}

# ------------------------------------------------------------
# Report and limits
# ------------------------------------------------------------
set all [concat {*}[dict values $registers]]
lassign [statistics $all] count minimum mean maximum skew
set failures {}
if {$skew > $skew_limit} {
  lappend failures [format "register skew %.1f ps over the limit of %.1f ps" $skew $skew_limit]
}

set channel [open $report w]
puts $channel "Insertion delay of clk at $level, $corner corner (ps)"
puts $channel "parasitics  $parasitics"
puts $channel [format "limits      skew %.1f, SRAM clock pins within %.1f of the register mean" $skew_limit $sram_margin]
puts $channel ""
puts $channel [format "%-22s %6s %8s %8s %8s %8s" pins count min mean max spread]
puts $channel [format "%-22s %6d %8.1f %8.1f %8.1f %8.1f" "registers" $count $minimum $mean $maximum $skew]
if {[llength $partitions]} {
  foreach group [concat top $partitions] {
    if {![dict exists $registers $group]} {
      error "no register of clk in $group"
    }
    puts $channel [format "%-22s %6d %8.1f %8.1f %8.1f %8.1f" "  $group" {*}[statistics [dict get $registers $group]]]
  }
}

# The partitions' own clk pins are reported only, because the flat run
# judges the registers behind them.
dict for {master pins} $macro_pins {
  set times {}
  foreach entry $pins {
    lassign $entry name time
    lappend times $time
    if {abs($time - $mean) > $sram_margin && $master ne "rdc_chan"} {
      lappend failures [format "%s arrives at %.1f ps, %+.1f ps from the register mean" $name $time [expr {$time - $mean}]]
    }
  }
  puts $channel [format "%-22s %6d %8.1f %8.1f %8.1f %8.1f" $master {*}[statistics $times]]
}

# Spread of each partition's registers from the top's own
if {[llength $partitions]} {
  lassign [statistics [dict get $registers top]] - - top_mean
  puts $channel ""
  foreach partition $partitions {
    lassign [statistics [dict get $registers $partition]] - - partition_mean
    puts $channel [format "%-22s %+8.1f from the top's register mean" $partition [expr {$partition_mean - $top_mean}]]
  }
}

puts $channel ""
foreach failure $failures {
  puts $channel "FAIL $failure"
}
puts $channel [format "summary %s %s %.1f %.1f %.1f %.1f %s %s" $level $corner $minimum $mean $maximum $skew \
  [expr {$parasitics eq "none" ? "ideal" : "spef"}] [expr {[llength $failures] ? "FAIL" : "PASS"}]]
close $channel

if {[llength $failures]} {
  error "[lindex $failures 0] ([llength $failures] failures, see $report)"
}
