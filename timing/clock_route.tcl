# ============================================================
# clock_route.tcl : register clock arrivals, estimate against route
# ============================================================
# A measurement, not a check. On the top's tree database (IN), at the fast
# corner alone, each register's clock arrival is read twice: on placement
# estimates with clock wires at M5's resistance (as the tree stage builds
# and evens the tree), and on the parasitics of a global route made here
# with the global-route stage's layers and adjustments. The report (OUT)
# lists every register with both arrivals and its leaf net, and a summary
# of the differences by the band of the floorplan that the register sits
# in (south strip, SRAM row, the gap between the SRAMs' tops and the
# partitions, the partition row, north strip).

set root [file normalize [file dirname [info script]]/..]
source $root/flow/libraries.tcl
set_thread_count [expr {[info exists ::env(NUM_THREADS)] ? $::env(NUM_THREADS) : 4}]

foreach lib [concat $libs(fast) $macro_libs] {
  read_liberty $lib
}
read_liberty $::env(BLOCK_LIB_FAST)
read_db $::env(IN)
set ::clock_tree_built 1
read_sdc $root/constraints/rdc_top.func.sdc
set_propagated_clock [all_clocks]
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl

# The global-route stage's layers: the layer above the top one at no
# capacity (see flow/rdc_top/global_route.tcl), then the adjustments.
set_routing_layers -signal M2-M8 -clock M4-M7
set_global_routing_layer_adjustment M8 1.0
set_global_routing_layer_adjustment M2-M7 0.25
set_global_routing_layer_adjustment M2 0.5
foreach {layer value} {M3 0.15 M4 0.15 M5 0.15 M6 0.15 M7 0.15} {
  set_global_routing_layer_adjustment $layer $value
}

set pins [all_registers -clock_pins]
proc arrival {pin} {
  set value [get_property $pin arrival_min_rise]
  if {![string is double -strict $value] || abs($value) > 1e6} {
    error "no clock arrival at [get_full_name $pin]"
  }
  return $value
}

set_wire_rc -clock -layer M5
estimate_parasitics -placement
set estimate [dict create]
foreach pin $pins {
  dict set estimate [get_full_name $pin] [arrival $pin]
}

global_route -congestion_iterations 30 -allow_congestion
estimate_parasitics -global_routing

# Bands of the floorplan by the register's y (um): the SRAM row and the
# partition row from the macros themselves.
set block [ord::get_db_block]
set sram_low 1e9; set sram_high -1e9; set part_low 1e9; set part_high -1e9
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set low [expr {[$box yMin] / 1000.0}]
  set high [expr {[$box yMax] / 1000.0}]
  if {[string match fakeram* [$master getName]]} {
    set sram_low [expr {min($sram_low, $low)}]; set sram_high [expr {max($sram_high, $high)}]
  } else {
    set part_low [expr {min($part_low, $low)}]; set part_high [expr {max($part_high, $high)}]
  }
}
proc band {y} {
  global sram_low sram_high part_low part_high
  if {$y < $sram_low} { return south }
  if {$y < $sram_high} { return sram_row }
  if {$y < $part_low} { return gap }
  if {$y < $part_high} { return partitions }
  return north
}

set out [open $::env(OUT) w]
puts $out "# register clock pin, arrival on the estimate (ps), on the route (ps), band, leaf net"
set diffs [dict create]
foreach pin $pins {
  set name [get_full_name $pin]
  set routed [arrival $pin]
  set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
  set where [band [expr {[lindex [$inst getLocation] 1] / 1000.0}]]
  set before [dict get $estimate $name]
  dict lappend diffs $where [expr {$routed - $before}]
  dict lappend diffs all [expr {$routed - $before}]
  puts $out [format "%s %.1f %.1f %s %s" $name $before $routed $where [get_full_name [get_nets -of_objects $pin]]]
}
close $out

proc quantile {sorted fraction} {
  return [lindex $sorted [expr {int($fraction * ([llength $sorted] - 1))}]]
}
puts "route minus estimate, fast corner (ps): band, registers, p1, median, p99, max"
foreach where {all south sram_row gap partitions north} {
  if {![dict exists $diffs $where]} {
    continue
  }
  set sorted [lsort -real [dict get $diffs $where]]
  puts [format "  %-10s %6d %7.1f %7.1f %7.1f %7.1f" $where [llength $sorted] \
    [quantile $sorted 0.01] [quantile $sorted 0.5] [quantile $sorted 0.99] [lindex $sorted end]]
}
