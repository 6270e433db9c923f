# ============================================================
# partition_clock.tcl : top clock tree joined to the partitions
# ============================================================

# A partition's registers see its pin's arrival plus the insertion delay
# that its timing view states, so the top's registers are delayed at the
# root of their tree to meet them.
proc view_insertion {liberty} {
  set file [open $liberty]
  set text [read $file]
  close $file
  if {![regexp {max_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([-0-9.eE]+)"\)} $text -> insertion]} {
    error "no max_clock_tree_path in $liberty"
  }
  return $insertion
}

proc delay_root_for_partitions {block pins port liberty delay_cell} {
  set port_net [[$block findBTerm $port] getNet]
  set root_buffer ""
  foreach iterm [$port_net getITerms] {
    if {[$iterm isInputSignal]} {
      set root_buffer [$iterm getInst]
    }
  }
  foreach iterm $pins {
    $iterm connect $port_net
  }
  # The pins were joined in the database behind the estimator's back, and
  # repair_clock_nets can then stop with EST-0104 (inconsistent parasitics
  # state, seen once in the top's tree stage): estimate afresh first.
  estimate_parasitics -placement
  repair_clock_nets
  estimate_parasitics -placement

  set arrivals {}
  foreach iterm $pins {
    lappend arrivals [pin_arrival $iterm]
  }
  set pin_mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  set registers {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isSequential] || [string match ICG* [$master getName]] || [$master isBlock]} {
      continue
    }
    set clock [$inst findITerm CLK]
    if {$clock ne "NULL" && [$clock getNet] ne "NULL" && [clock_root $clock] eq [$port_net getName]} {
      lappend registers [pin_arrival $clock]
    }
  }
  set register_mean [expr {[tcl::mathop::+ {*}$registers] / [llength $registers]}]
  set insertion [view_insertion $liberty]
  puts [format "partition pins %.1f ps, view insertion %.1f ps, top registers %.1f ps" \
    $pin_mean $insertion $register_mean]

  # Top registers early: delay their whole tree at its root
  set delay [expr {$pin_mean + $insertion - $register_mean}]
  set buffers [expr {max(0, int(round($delay / $::balance_buffer_delay)))}]
  set pin_name [$root_buffer getName]/A
  lassign [$root_buffer getLocation] x y
  set location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
  for {set k 0} {$k < $buffers} {incr k} {
    insert_buffer -buffer_cell $delay_cell -load_pins [get_pins $pin_name] -location $location \
      -buffer_name root_delay -net_name root_delay
  }
  puts "delay buffers at the root: $buffers"

  # Top registers late: delay each partition's pin instead
  foreach iterm $pins arrival $arrivals {
    set delay [expr {$register_mean - $insertion - $arrival}]
    set buffers [expr {max(0, int(round($delay / $::balance_buffer_delay)))}]
    set inst [$iterm getInst]
    set pin_name [$inst getName]/[[$iterm getMTerm] getName]
    set box [$iterm getBBox]
    set location [list [ord::dbu_to_microns [$box xCenter]] [ord::dbu_to_microns [$box yMin]]]
    for {set k 0} {$k < $buffers} {incr k} {
      insert_buffer -buffer_cell $delay_cell -load_pins [get_pins $pin_name] -location $location \
        -buffer_name partition_delay -net_name partition_delay
    }
    puts "delay buffers at $pin_name: $buffers"
  }
  rehang_memories $block $::memory_pins
}

# The top's memories were hung on leaves before the leaves were evened
# and before the root moved, so each is hung again on the nearest leaf.
proc rehang_memories {block pins} {
  set leaves {}
  foreach net [$block getNets] {
    if {![regexp {^clknet_leaf_[0-9]+_clk(_regs)?$} [$net getName]]} {
      continue
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      continue
    }
    lassign [[$driver getInst] getLocation] x y
    lappend leaves [list $net $x $y]
  }
  foreach iterm $pins {
    lassign [[$iterm getInst] getLocation] x y
    set best ""
    foreach leaf $leaves {
      lassign $leaf net leaf_x leaf_y
      set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
      if {$best eq "" || $distance < $best_distance} {
        set best $net
        set best_distance $distance
      }
    }
    $iterm disconnect
    $iterm connect $best
    puts "[[$iterm getInst] getName]/[[$iterm getMTerm] getName] on [$best getName]"
  }
}
