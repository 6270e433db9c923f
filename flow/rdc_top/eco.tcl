# ============================================================
# eco.tcl : the top's scripted stage on the routed database
# ============================================================
# Runs after the top's detailed route, on the filled database. It repairs
# on parasitics read as sign-off reads them:
#   - the routed top is extracted with the platform's via resistances,
#     which the tech LEF leaves out, so the detailed route's own
#     extraction reads the long nets' slew and delay low;
#   - slew and capacitance, then setup by sizing and buffering, then hold,
#     are repaired on that extraction;
#   - only the nets whose pins changed or moved are routed again, globally
#     resistance-aware as in the global route stage, then in detail;
#     unchanged cells are locked while the new and resized ones are
#     legalised;
#   - fill, the supplies of dont_touch cells, and net names apart from
#     instances and ports (below).
# With ECO_REPAIR = 0 the stage does the extraction, the supplies and the
# names alone.
#
# Supply pins of dont_touch cells: the global route marks the port
# buffers dont_touch so that its repairs keep them, and global_connect
# leaves dont_touch instances as they are, so their supply pins would stay
# on no net. Here the mark is lifted for the connection and set again.

set ::eco_flow_dir [file normalize [file dirname [info script]]/..]
source $::eco_flow_dir/open.tcl
set ::clock_tree_built 1
open_stage 1
set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set out_dir [file dirname $::env(OUT)]
set base    [file rootname $::env(OUT)]
set top_layer $::env(TOP_LAYER)

# ------------------------------------------------------------
# Extraction with via resistance
# ------------------------------------------------------------
# The same procedures as the partition's ECO stage (eco.tcl); they move to
# a shared file when that stage is next changed, since an edit there
# reruns the signed-off partition's ECO.
proc set_via_resistance {tech rc_file} {
  set file [open $rc_file]
  set count 0
  foreach line [split [read $file] "\n"] {
    if {[regexp {set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $line -> via kohm]} {
      set layer [$tech findLayer $via]
      if {$layer eq "NULL"} {
        error "via layer $via of $rc_file is not in the technology"
      }
      $layer setResistance [expr {$kohm * 1000.0}]
      incr count
    }
  }
  close $file
  if {$count == 0} {
    error "no via resistance in $rc_file"
  }
  puts "via resistances set: $count layers"
}

proc extract {spef} {
  global platform_dir
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $spef
  read_spef $spef
}

proc timing_summary {label} {
  puts "== $label"
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1
  report_tns -max -digits 1
  report_tns -min -digits 1
}

set_via_resistance $tech $platform_dir/setRC.tcl

# extract_parasitics drops the wires' patches (the detailed route's
# min-area and enclosure patches), which sign-off's routing check and DRC
# then miss, and whose loss the detailed router below would read as
# violations on every kept wire (run P31's record). So the database, DEF and netlist are written before the
# final extraction, and the repairs, which need parasitics first, read the
# SPEF of an extraction run in a session of its own.
proc extract_before_repair {} {
  global base out_dir platform_dir
  set spef ${base}_routed.spef
  set script_name $out_dir/eco_extract.tcl
  set script [open $script_name w]
  puts $script "source [list $::eco_flow_dir/libraries.tcl]"
  puts $script "set_thread_count $::env(NUM_THREADS)"
  puts $script "read_db [list $::env(IN)]"
  puts $script [list proc set_via_resistance {tech rc_file} [info body set_via_resistance]]
  puts $script "set_via_resistance \[ord::get_db_tech\] [list $platform_dir/setRC.tcl]"
  puts $script "extract_parasitics -ext_model_file [list $platform_dir/rcx_patterns.rules]"
  puts $script "write_spef [list $spef]"
  close $script
  exec openroad -no_init -exit $script_name >@ stdout 2>@ stderr
  read_spef $spef
  timing_summary "routed, extracted with via resistance"
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $out_dir/eco_before_checks.rpt
}

# ------------------------------------------------------------
# Snapshots: placement, and each net's pins
# ------------------------------------------------------------
proc placement_of {block} {
  set places [dict create]
  foreach inst [$block getInsts] {
    lassign [$inst getLocation] x y
    dict set places [$inst getName] [list [[$inst getMaster] getName] $x $y [$inst getOrient]]
  }
  return $places
}

proc pins_of {block} {
  set pins [dict create]
  foreach net [$block getNets] {
    if {[$net getSigType] ni {SIGNAL CLOCK} || [$net isSpecial]} {
      continue
    }
    set terms {}
    foreach iterm [$net getITerms] {
      lappend terms [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
    foreach bterm [$net getBTerms] {
      lappend terms [$bterm getName]
    }
    dict set pins [$net getName] [lsort $terms]
  }
  return $pins
}

proc repair_and_route {} {
  global block out_dir top_layer
  remove_fillers
  set places_before [placement_of $block]
  set pins_before   [pins_of $block]

  # The global router takes the layer above the top layer at no capacity,
  # as in the global route stage (flow/rdc_top/global_route.tcl).
  set above M[expr {[string range $top_layer 1 end] + 1}]
  set_routing_layers -signal M2-$above -clock M4-$above
  set_global_routing_layer_adjustment M2-$above 0.25
  set_global_routing_layer_adjustment M2 0.5
  foreach {layer value} $::env(ROUTE_ADJUSTMENTS) {
    set_global_routing_layer_adjustment $layer $value
  }
  set_global_routing_layer_adjustment $above 1.0
  global_route -start_incremental -allow_congestion

  # ------------------------------------------------------------
  # Repairs
  # ------------------------------------------------------------
  # Setup is repaired with the test ports held at their functional values,
  # hold with them free, so that the shift links into the partitions get
  # their buffers too (as in the global route stage). The port buffers are
  # free while hold is repaired: it stops with RSZ-3009 on a port whose only
  # load is a dont_touch buffer.
  set port_buffers [get_cells -quiet port_buffer*]
  set test_pins [concat [get_ports {scan_en test_mode}] [get_pins -quiet {u_chan*/scan_in[*]}]]

  repair_design -slew_margin 15 -cap_margin 10
  repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -skip_buffering -skip_gate_cloning \
    -skip_buffer_removal -repair_tns 100
  # Sizing alone can leave endpoints short (into the partitions' ports); a
  # second pass may buffer them.
  repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -skip_gate_cloning -repair_tns 100
  timing_summary "after slew and setup repair"

  unset_case_analysis $test_pins
  if {[llength $port_buffers]} {
    unset_dont_touch $port_buffers
  }
  # The platform's delay cells are free to the hold repair alone, as in
  # the global route stage (flow/rdc_top/global_route.tcl), since buffers
  # alone need about twice as many cells.
  set delay_cells [get_lib_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L
                                  HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}]
  set found {}
  foreach cell $delay_cells {
    lappend found [get_property $cell name]
  }
  if {[llength [lsort -unique $found]] != 4} {
    error "hold repair: the four delay cells HB1xp67..HB4xp67_ASAP7_75t_L are not all in the libraries"
  }
  unset_dont_use $delay_cells
  repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -setup_margin 0
  set_dont_use $delay_cells
  if {[llength $port_buffers]} {
    set_dont_touch $port_buffers
  }
  set_case_analysis 0 $test_pins
  timing_summary "after hold repair"

  # ------------------------------------------------------------
  # Legalisation of the new and resized cells
  # ------------------------------------------------------------
  # Unchanged cells are locked first, so that only new and resized cells
  # move. Where they find no room among locked cells (in the crossbar and
  # the return engines, after a few thousand hold cells), every cell is
  # freed and legalised again; the cells that move then have their nets
  # routed again below. The displacement allowed is the tree stage's, since
  # the placer's default window leaves a few cells without a site.
  set places_repaired [placement_of $block]
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $places_before $name] &&
        [dict get $places_before $name] eq [dict get $places_repaired $name]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  set failed [catch {detailed_placement -max_displacement $::env(MAX_DISPLACEMENT)} message]
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  if {$failed} {
    puts "legalisation among locked cells failed ($message); legalised again with every cell free"
    detailed_placement -max_displacement $::env(MAX_DISPLACEMENT)
  }
  check_placement -verbose

  # ------------------------------------------------------------
  # Wires of the changed nets
  # ------------------------------------------------------------
  # A net is routed again when it is new, its pins changed, or one of its
  # instances is new, resized or moved.
  set places_after [placement_of $block]
  set pins_after   [pins_of $block]
  set changed_insts {}
  dict for {name place} $places_after {
    if {![dict exists $places_before $name] || [dict get $places_before $name] ne $place} {
      lappend changed_insts $name
    }
  }
  set dirty [dict create]
  foreach name $changed_insts {
    foreach iterm [[$block findInst $name] getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK} && ![$net isSpecial]} {
        dict set dirty [$net getName] 1
      }
    }
  }
  dict for {name terms} $pins_after {
    if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne $terms} {
      dict set dirty $name 1
    }
  }
  set wires 0
  foreach name [dict keys $dirty] {
    set net [$block findNet $name]
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr wires
    }
  }
  puts "instances added, moved or changed: [llength $changed_insts]; nets to route again: [dict size $dirty]; wires removed: $wires"
  # Overflow passes are capped (ROUTE_ITERATIONS): with the router's
  # default of 50, an incremental route of about 10,000 nets spends most of
  # an hour in maze routing.
  global_route -end_incremental -allow_congestion -congestion_iterations $::env(ROUTE_ITERATIONS) \
    -resistance_aware -critical_nets_percentage $::env(ROUTE_CRITICAL_NETS)

  # The detailed router keeps the top layer of the stage settings.
  set_routing_layers -signal M2-$top_layer -clock M4-$top_layer
  set_thread_count $::env(NUM_THREADS)
  detailed_route \
    -output_drc $out_dir/eco_drc.rpt \
    -droute_end_iter 64 \
    -verbose 1
  if {![design_is_routed]} {
    error "nets are left unrouted"
  }

  # ------------------------------------------------------------
  # Fill
  # ------------------------------------------------------------
  # Fill and net names as in detail_route.tcl (the same lines; they move to a
  # shared file when that stage is next changed, since an edit reruns it).
  filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L
                    FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL
                    FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R}
  check_placement -verbose
}

if {$::env(ECO_REPAIR)} {
  extract_before_repair
  repair_and_route
} else {
  puts "repairs and reroute: skipped (ECO_REPAIR = 0)"
}

# ------------------------------------------------------------
# Supplies of dont_touch cells, and net names
# ------------------------------------------------------------
proc supply_pins_off {block} {
  set off {}
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        lappend off [$inst getName]/[[$iterm getMTerm] getName]
      }
    }
  }
  return $off
}

set marked {}
foreach inst [$block getInsts] {
  if {[$inst isDoNotTouch]} {
    $inst setDoNotTouch 0
    lappend marked $inst
  }
}
puts "supply pins on no net before: [llength [supply_pins_off $block]]"
global_connect
foreach inst $marked {
  $inst setDoNotTouch 1
}
set off [supply_pins_off $block]
puts "supply pins on no net after: [llength $off] (dont_touch instances: [llength $marked])"
if {[llength $off]} {
  error "supply pins left on no net: [lrange $off 0 9]"
}

set renamed 0
foreach net [$block getNets] {
  set name [$net getName]
  if {[$block findInst $name] ne "NULL"} {
    $net rename ${name}_net
    incr renamed
  }
}
puts "nets renamed apart from instances: $renamed"

# A net that has a port's name but is not that port's net is written to
# Verilog as the port's bit, so that the netlist gives the port two
# drivers. The tree stage leaves one: its chain ordering moves a scan
# output port onto the new last flop, and the old last flop's output net,
# which keeps its functional loads, keeps the port's name (scan_out[8], on
# u_apb's registers), and sign-off's equiv then finds the registers it
# feeds differing from the synthesized netlist.
set port_renamed 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set net [$block findNet $name]
  if {$net ne "NULL" && $net ne [$bterm getNet]} {
    set new ${name}_net
    for {set n 1} {[$block findNet $new] ne "NULL" || [$block findInst $new] ne "NULL"} {incr n} {
      set new ${name}_net$n
    }
    $net rename $new
    puts "net $name renamed $new: the port $name is on [[$bterm getNet] getName]"
    incr port_renamed
  }
}
puts "nets renamed apart from ports: $port_renamed"

# ------------------------------------------------------------
# Final views
# ------------------------------------------------------------
write_db      $::env(OUT)
write_def     $base.def
write_verilog $base.v
extract       $base.spef

timing_summary "after the ECO, extracted with via resistance"
report_design_area
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_checks -path_delay max -fields {fanout capacitance slew} -digits 1
report_checks -path_delay min -fields {fanout capacitance slew} -digits 1
