# ============================================================
# global_route.tcl : the top's global route, one layer above
# ============================================================
# The global router takes a hard macro's obstruction on the layer just
# below its top routing layer as a block of the top layer as well
# (extendObstructions in OpenROAD's GlobalRouter). The partitions are
# obstructed up to M6, so with M7 as the top layer the router would see no
# M7 over them (run P8's record: 2.56 of 4.08 million M7 resources). The
# router is therefore given the layer above the top layer as well, at no
# capacity: M7 over the partitions is free and no guide lies on the layer
# above. The detailed router keeps the top layer of the stage settings.
rename set_routing_layers flow_set_routing_layers
proc set_routing_layers {args} {
  set index [lsearch -exact $args -signal]
  if {$index < 0 || ![regexp {^(M\d+)-M(\d+)$} [lindex $args $index+1] -> bottom level]} {
    error "set_routing_layers: no -signal range of the form Mi-Mj in '$args'"
  }
  set above M[expr {$level + 1}]
  lset args [expr {$index + 1}] $bottom-$above
  flow_set_routing_layers {*}$args
  set_global_routing_layer_adjustment $above 1.0
  puts "global route layers: signals $bottom-$above, $above at no capacity"
}

# ------------------------------------------------------------
# Scan enable buffered ahead of the first route
# ------------------------------------------------------------
# The functional constraints hold scan_en at 0, so no stage before this one
# buffers it, and unbuffered it is one net of about 8,500 pins across the
# die. The test ports are freed and the design repaired on placement
# parasitics before the first route, so that the route meets the enable's
# buffer tree.
set ::top_route_prepared 0
source [file dirname [info script]]/../port_buffers.tcl

# The functional constraints hold the partitions' scan inputs at 0 with the
# enable (each is behind an AND gate with it); they are freed and held with
# the enable, so that hold repair sees the shift links into the partitions.
proc partition_scan_inputs {} {
  return [get_pins -quiet {u_chan*/scan_in[*]}]
}

rename global_route flow_global_route
proc global_route {args} {
  if {!$::top_route_prepared} {
    set ::top_route_prepared 1
    unset_case_analysis [get_ports -quiet {scan_en test_mode}]
    unset_case_analysis [partition_scan_inputs]
    # Ports that meet logic get a buffer (sign-off's port check asks for
    # one at every port), which the repairs below keep.
    buffer_bare_ports [ord::get_db_block] BUFx4_ASAP7_75t_L $::env(CLOCK_PORTS)
    set port_buffers [get_cells -quiet port_buffer*]
    if {[llength $port_buffers]} {
      set_dont_touch $port_buffers
    }
    estimate_parasitics -placement
    flow_repair_design
    detailed_placement
    puts "scan enable net after repair: [llength [get_pins -quiet -of_objects [get_nets scan_en]]] pins"
    # Layer adjustments of this level (ROUTE_ADJUSTMENTS: layer value ...)
    foreach {layer value} $::env(ROUTE_ADJUSTMENTS) {
      set_global_routing_layer_adjustment $layer $value
      puts "global route adjustment: $layer $value"
    }
  }
  set index [lsearch -exact $args -congestion_iterations]
  if {$index >= 0} {
    lset args [expr {$index + 1}] $::env(ROUTE_ITERATIONS)
  }
  # Overflow left after the passes is reported, and the detailed router
  # is left to clear it, rather than the stage stopping here. Every call
  # carries the flag, an incremental start too: the router keeps the flag
  # of its last call, and without it a congested route counts as no route
  # (EST-0005 at the next parasitics estimate).
  #
  # The end of each incremental route is resistance-aware. The router's
  # layer assignment otherwise takes the lowest layers that have room, so
  # the incremental route after a repair can put a long net from the south
  # strip to the north registers on M2 and M3 through a channel between
  # the partitions (the platform gives M2 46 ohm/um and M7 13 ohm/um, and
  # each jog adds a via). The nets that the router ranks first by slack,
  # resistance and length (ROUTE_CRITICAL_NETS, in percent) go to the
  # layers of least resistance that have room. The router keeps these
  # settings too, and the resizer has it route each repaired net again as
  # it works, which they make many times slower, so they are cleared
  # after the call.
  # The first repair below opens the incremental route that the shared
  # script opens next; that second start is skipped.
  if {[lsearch -exact $args -start_incremental] >= 0 && $::route_incremental_open} {
    set ::route_incremental_open 0
    puts "global_route $args: the incremental route is already open"
    return
  }
  lappend args -allow_congestion
  if {[lsearch -exact $args -end_incremental] >= 0} {
    lappend args -resistance_aware -critical_nets_percentage $::env(ROUTE_CRITICAL_NETS)
  }
  flow_global_route {*}$args
  grt::set_resistance_aware 0
  grt::set_critical_nets_percentage 0
}

# ------------------------------------------------------------
# Timing repair on global-route parasitics
# ------------------------------------------------------------
# The shared script frees the test ports before its repairs. Setup is
# repaired with them held at their functional values again, since with
# them free the worst path runs from the scan enable port through its
# buffer tree into functional registers, which shift mode times at 100
# MHz, not at the core clock. Hold is repaired with them free, so that the
# shift paths into the scan inputs get their hold buffers too. With
# ROUTE_REPAIR_TIMING = 0 the stage repairs slew, capacitance and fanout
# only.
# The route's parasitics of every net, written as SPEF for each corner and
# read back over placement estimates. A net that has an instance's name is
# left to the estimate, since SPEF reads its nodes (name:index) as that
# instance's pins.
set ::spef_nets_script [file normalize [file dirname [info script]]/../spef_nets.py]

proc read_route_parasitics {prefix} {
  estimate_parasitics -global_routing -spef_file $prefix.spef
  set block [ord::get_db_block]
  set file [open $prefix.nets w]
  set left 0
  foreach net [$block getNets] {
    if {[$block findInst [$net getName]] eq "NULL"} {
      puts $file [$net getName]
    } else {
      incr left
    }
  }
  close $file
  estimate_parasitics -placement
  foreach corner {slow fast} {
    set routed ${prefix}_$corner.spef
    if {![file exists $routed]} {
      error "read_route_parasitics: no $routed"
    }
    exec python3 $::spef_nets_script $routed $prefix.nets $prefix.$corner.spef >@ stdout 2>@ stderr
    file delete $routed
    read_spef -corner $corner $prefix.$corner.spef
  }
  puts "route parasitics read for every net but $left named as an instance"
}

# ------------------------------------------------------------
# Slew and capacitance after each hold round
# ------------------------------------------------------------
# The hold repair's incremental route routes again the nets whose cells
# legalisation moved. Each hold round is followed by a repair of slew and
# capacitance on that route, inside an incremental route of its own, with
# the margins of the ECO stage's repair (ROUTE_SLEW_MARGIN,
# ROUTE_CAP_MARGIN, in percent). The repair reads the route as SPEF over
# placement estimates, as the hold repair does: on the route's own
# parasitics the resizer has the router route the changed nets again for
# each buffer that it inserts.
proc route_slew_round {round} {
  global_route -start_incremental
  read_route_parasitics [file rootname $::env(OUT)]_parasitics
  puts "slew round $round: [sta::max_slew_violation_count] slew and [sta::max_capacitance_violation_count] capacitance misses before repair"
  flow_repair_design -slew_margin $::env(ROUTE_SLEW_MARGIN) -cap_margin $::env(ROUTE_CAP_MARGIN)
  # The new buffers crowd the south strip beside the staging SRAMs, where
  # the placer's default window left cells without a site.
  detailed_placement -max_displacement $::env(MAX_DISPLACEMENT)
  global_route -end_incremental
  estimate_parasitics -global_routing
  puts "slew round $round: [sta::max_slew_violation_count] slew and [sta::max_capacitance_violation_count] capacitance misses after repair"
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1
}

# ------------------------------------------------------------
# Slew and capacitance after the first route
# ------------------------------------------------------------
# The shared script repairs slew, capacitance and fanout once after the
# first route, on the route's own parasitics, and then routes the changed
# nets inside an incremental route. On the route's own parasitics the
# resizer has the router bring each changed net's route up to date before
# it reads the net, and each such call runs the router's overflow count over
# the whole grid, which on the top keeps the repair at its first nets for
# tens of minutes. Here that repair
# opens the incremental route first and reads the first route as SPEF over
# placement estimates, as the rounds below do; the shared script's own
# start of the incremental route is then skipped (in global_route above).
set ::route_incremental_open 0
rename repair_design flow_repair_design
proc repair_design {args} {
  global_route -start_incremental
  set ::route_incremental_open 1
  read_route_parasitics [file rootname $::env(OUT)]_parasitics
  puts "first repair: [sta::max_slew_violation_count] slew and [sta::max_capacitance_violation_count] capacitance misses on the route"
  flow_repair_design {*}$args
}

rename repair_timing flow_repair_timing
proc repair_timing {args} {
  if {!$::env(ROUTE_REPAIR_TIMING)} {
    puts "repair_timing $args: skipped (ROUTE_REPAIR_TIMING = 0)"
    return
  }
  if {[lsearch -exact $args -setup] < 0} {
    # Hold repair stops with RSZ-3009 on a port whose only load is a
    # dont_touch port buffer, so the port buffers are free while it runs;
    # it only inserts.
    set port_buffers [get_cells -quiet port_buffer*]
    if {[llength $port_buffers]} {
      unset_dont_touch $port_buffers
    }
    # Hold is repaired on the route's own parasitics, read back as SPEF,
    # inside one incremental route: nets that the repair changes or adds
    # are estimated from placement, every other net keeps its routed
    # parasitics, and the router collects the changed nets and routes them
    # once, after legalisation (on the route's own parasitics the router
    # would route each buffer's nets again as it is inserted). The route,
    # not the placement estimate, is read because the routed clock nets go
    # round the staging SRAMs and the partitions and reach the crossbar's
    # registers later than the tree's estimate has them.
    set index [lsearch -exact $args -hold_margin]
    if {$index < 0} {
      error "repair_timing -hold: no -hold_margin in '$args'"
    }
    lset args [expr {$index + 1}] $::env(ROUTE_HOLD_MARGIN)
    # The platform's delay cells (HB1xp67 to HB4xp67, LVT) are free to the
    # hold repair alone: with buffers only, the repair needs about twice as
    # many cells, which fail legalisation beside the staging SRAMs (run
    # P23's record). Each is one library cell for each corner.
    set delay_names {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}
    set delay_cells [get_lib_cells $delay_names]
    set found {}
    foreach cell $delay_cells {
      lappend found [get_property $cell name]
    }
    set found [lsort -unique $found]
    if {[llength $found] != [llength $delay_names]} {
      error "repair_timing -hold: delay cells found: $found, of $delay_names"
    }
    set_wire_rc -clock -layer M5
    for {set round 1} {$round <= $::env(ROUTE_HOLD_ROUNDS)} {incr round} {
      puts "hold round $round of $::env(ROUTE_HOLD_ROUNDS)"
      global_route -start_incremental
      read_route_parasitics [file rootname $::env(OUT)]_parasitics
      report_worst_slack -min -digits 1
      unset_dont_use $delay_cells
      flow_repair_timing {*}$args
      set_dont_use $delay_cells
      report_worst_slack -min -digits 1
      detailed_placement -max_displacement $::env(MAX_DISPLACEMENT)
      global_route -end_incremental
      estimate_parasitics -global_routing
      report_worst_slack -min -digits 1
      # The port buffers are kept through the slew repair, as at the first.
      if {[llength $port_buffers]} {
        set_dont_touch $port_buffers
      }
      route_slew_round $round
      if {[llength $port_buffers]} {
        unset_dont_touch $port_buffers
      }
    }
    if {[llength $port_buffers]} {
      set_dont_touch $port_buffers
    }
    return
  }
  set test_pins [concat [get_ports {scan_en test_mode}] [partition_scan_inputs]]
  set_case_analysis 0 $test_pins
  report_worst_slack -max -digits 1
  flow_repair_timing {*}$args
  report_worst_slack -max -digits 1
  unset_case_analysis $test_pins
}

source [file dirname [info script]]/../global_route.tcl
