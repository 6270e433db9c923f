# ============================================================
# cts.tcl : the top's clock tree, evened again after the joins, and
#           its scan chains ordered by clock arrival
# ============================================================
# The shared stage builds the tree, evens register arrivals and then joins
# the staging SRAMs and the partitions' clock pins. On run P8's tree those
# joins loaded the nets above nine register leaves, which ended 120 ps
# after the mean (clknet_leaf_24 to 32 of clk_regs, 933 ps against 812),
# and the chains, stitched by location before the tree existed, crossed
# its branches: 619 shift links captured more than 30 ps after they
# launched (timing/chain_skew.tcl), the cause of most of the 20,463 hold
# buffers. Here, just before the tree's database is written, the arrivals
# are evened once more and each chain's top flops are put in order of
# falling clock arrival, so that a link's capturing flop is clocked no
# later than its launching flop by more than one band (CHAIN_BAND_PS).
# Only the last top flop of a chain feeds a partition whose flops are
# clocked at the mean: that link alone per chain is left to hold repair.

set ::chain_band_ps [expr {[info exists ::env(CHAIN_BAND_PS)] ? $::env(CHAIN_BAND_PS) : 10.0}]

# ------------------------------------------------------------
# Chain tracing
# ------------------------------------------------------------
# From a net, the next element of a chain: a scan flop's SI, a partition's
# scan input or the scan stage's gate in front of it, or a scan output
# port, searched through buffers only. The result names the load on the
# starting net that leads to it.
proc chain_next {net} {
  set queue [list [list $net ""]]
  set seen 0
  while {[llength $queue]} {
    set queue [lassign $queue item]
    lassign $item here entry
    if {[incr seen] > 500} {
      error "chain trace: no chain element within 500 nets of [$net getName]"
    }
    foreach bterm [$here getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
        return [list tail $bterm [expr {$entry eq "" ? $bterm : $entry}]]
      }
    }
    foreach iterm [$here getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      set pin [[$iterm getMTerm] getName]
      set first [expr {$entry eq "" ? $iterm : $entry}]
      if {[string match SDFH* [$master getName]] && $pin eq "SI"} {
        return [list flop $inst $first]
      }
      if {[$master isBlock] && [string match scan_in* $pin]} {
        return [list tail $iterm $first]
      }
      # the scan stage's gate in front of a partition's scan input
      if {[string match scan_gate_* [$inst getName]] && $pin eq "A"} {
        return [list tail $iterm $first]
      }
      if {[string match BUF* [$master getName]]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend queue [list [$output getNet] $first]
          }
        }
      }
    }
  }
  error "chain trace: [$net getName] leads to no chain element"
}

# A chain's top flops in their present order, the net that feeds the first
# one, and the chain's tail itself (a scan output port, a partition's scan
# input or the scan stage's gate in front of it). The tail is rewired at
# its own pin: the load through which the last flop reached it may be a
# buffer that also drives functional logic. Run P15's tree stage rewired
# that load, which moved such buffers with their functional loads onto
# the new last flop's output (sign-off's equiv found 3 registers and 2
# SRAM data inputs changed, such as u_return3's wd_in[225], now driven
# from u_return0's beat_data[9]; gate-level simulation failed 11 of 24
# runs).
proc chain_trace {block index} {
  set bterm [$block findBTerm "scan_in\[$index\]"]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    return {}
  }
  set net [$bterm getNet]
  set flops {}
  set head ""
  while {1} {
    lassign [chain_next $net] kind object entry
    if {$kind eq "tail"} {
      return [list $flops $head $object]
    }
    if {$head eq ""} {
      set head [[$object findITerm SI] getNet]
    }
    lappend flops $object
    set net [[$object findITerm QN] getNet]
    if {[llength $flops] > 20000} {
      error "chain trace: chain $index does not end"
    }
  }
}

# A buffer left driving nothing, and the buffers above it that then drive
# nothing either, are removed.
proc remove_idle_buffers {net} {
  if {$net eq "NULL" || [llength [$net getBTerms]]} {
    return 0
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return 0
    }
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
    return 0
  }
  set inst [$driver getInst]
  set upstream [[$inst findITerm A] getNet]
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $net
  return [expr {1 + [remove_idle_buffers $upstream]}]
}

proc location_of {inst} {
  lassign [$inst getLocation] x y
  return [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
}

# Greedy nearest-neighbour order of items {key x y ...} from a point
proc nearest_order {items x y} {
  set order {}
  while {[llength $items]} {
    set best 0
    set best_distance ""
    set index 0
    foreach item $items {
      set distance [expr {abs([lindex $item 1] - $x) + abs([lindex $item 2] - $y)}]
      if {$best_distance eq "" || $distance < $best_distance} {
        set best $index
        set best_distance $distance
      }
      incr index
    }
    set item [lindex $items $best]
    set items [lreplace $items $best $best]
    lappend order $item
    lassign $item key x y
  }
  return $order
}

# ------------------------------------------------------------
# Chains in order of falling clock arrival
# ------------------------------------------------------------
proc order_chains_by_arrival {block listing} {
  set file [open $listing w]
  set removed 0
  for {set index 0} {[$block findBTerm "scan_in\[$index\]"] ne "NULL"} {incr index} {
    set traced [chain_trace $block $index]
    if {![llength $traced]} {
      error "chain $index: scan_in\[$index\] drives nothing"
    }
    lassign $traced flops head tail
    if {![llength $flops]} {
      puts $file "chain $index none 0 flops"
      continue
    }
    set domain [clock_root [[lindex $flops 0] findITerm CLK]]

    # Flops grouped by the clock net at their pin, each group at its mean
    set groups [dict create]
    foreach inst $flops {
      set clock [$inst findITerm CLK]
      dict lappend groups [[$clock getNet] getName] [list $inst {*}[location_of $inst] [pin_arrival $clock]]
    }
    set summaries {}
    set latest ""
    dict for {name members} $groups {
      set sum 0.0
      set sx 0.0
      set sy 0.0
      foreach member $members {
        lassign $member inst x y arrival
        set sum [expr {$sum + $arrival}]
        set sx [expr {$sx + $x}]
        set sy [expr {$sy + $y}]
      }
      set count [llength $members]
      set mean [expr {$sum / $count}]
      lappend summaries [list $name [expr {$sx / $count}] [expr {$sy / $count}] $mean]
      if {$latest eq "" || $mean > $latest} {
        set latest $mean
      }
    }

    # Bands of CHAIN_BAND_PS from the latest group down; in a band, groups
    # and then flops in nearest-neighbour order
    set bands [dict create]
    foreach summary $summaries {
      set band [expr {int(($latest - [lindex $summary 3]) / $::chain_band_ps)}]
      dict lappend bands $band $summary
    }
    set head_driver [$head getFirstOutput]
    if {$head_driver ne "NULL"} {
      lassign [location_of [$head_driver getInst]] x y
    } else {
      lassign [location_of [lindex $flops 0]] x y
    }
    set order {}
    foreach band [lsort -integer [dict keys $bands]] {
      foreach summary [nearest_order [dict get $bands $band] $x $y] {
        set members {}
        foreach member [dict get $groups [lindex $summary 0]] {
          lassign $member inst mx my
          lappend members [list $inst $mx $my]
        }
        foreach member [nearest_order $members $x $y] {
          lassign $member inst x y
          lappend order $inst
        }
      }
    }
    if {[llength $order] != [llength $flops]} {
      error "chain $index: [llength $order] flops ordered of [llength $flops]"
    }

    # Links rewired; buffers of the old links that drive nothing go
    set previous $head
    set old_nets {}
    foreach inst $order {
      set si [$inst findITerm SI]
      lappend old_nets [$si getNet]
      $si disconnect
      $si connect $previous
      set previous [[$inst findITerm QN] getNet]
    }
    set old [$tail getNet]
    $tail disconnect
    $tail connect $previous
    lappend old_nets $old
    foreach net $old_nets {
      incr removed [remove_idle_buffers $net]
    }

    set late 0
    set prior ""
    foreach inst $order {
      set arrival [pin_arrival [$inst findITerm CLK]]
      if {$prior ne "" && $arrival - $prior > $::chain_band_ps} {
        incr late
      }
      set prior $arrival
    }
    set names {}
    foreach inst $order {
      lappend names [$inst getName]
    }
    puts $file "chain $index $domain [llength $order] flops [join $names]"
    puts [format "chain %d (%s): %d flops in %d clock groups, %d bands; links capturing over %.0f ps late: %d" \
      $index $domain [llength $order] [dict size $groups] [dict size $bands] $::chain_band_ps $late]
  }
  close $file
  puts "chain link buffers removed: $removed"
}

# ------------------------------------------------------------
# Hook: before the tree's database is written
# ------------------------------------------------------------
# The shared balancing moves a late entry up to the net nearest its aim,
# and that net may be the output of a delay buffer that an early entry
# got: on run P8's tree one BUFx2 so came to drive 13 leaves and tree
# buffers, 212 ps from its input to theirs. A delay buffer keeps one load;
# the others go to the net above it.
proc unload_delay_buffers {block} {
  set moved 0
  set again 1
  while {$again} {
    set again 0
    foreach inst [$block getInsts] {
      if {![string match *clock_delay* [$inst getName]]} {
        continue
      }
      set output [$inst findITerm Y]
      set input [$inst findITerm A]
      if {$output eq "NULL" || [$output getNet] eq "NULL" || [$input getNet] eq "NULL"} {
        continue
      }
      set loads {}
      foreach iterm [[$output getNet] getITerms] {
        if {[$iterm isInputSignal]} {
          lappend loads $iterm
        }
      }
      foreach iterm [lrange $loads 1 end] {
        $iterm disconnect
        $iterm connect [$input getNet]
        incr moved
        set again 1
      }
    }
  }
  puts "loads moved off shared delay buffers: $moved"
}

proc top_tree_finish {} {
  set block [ord::get_db_block]
  unload_delay_buffers $block
  estimate_parasitics -placement
  balance_clock_tree $block 20 BUFx2_ASAP7_75t_L 3
  unload_delay_buffers $block
  set names {}
  foreach net [$block getNets] {
    if {[string match *clock_delay* [$net getName]]} {
      lappend names [$net getName]
    }
  }
  set idle 0
  foreach name $names {
    set net [$block findNet $name]
    if {$net ne "NULL"} {
      incr idle [remove_idle_buffers $net]
    }
  }
  puts "delay buffers left driving nothing and removed: $idle"
  estimate_parasitics -placement
  order_chains_by_arrival $block $::env(OUT).chains
  estimate_parasitics -placement
  report_clock_skew
}

# ------------------------------------------------------------
# Two taps: the north strip's tree and the south strip's
# ------------------------------------------------------------
# One tree over every register put its upper buffers where the sinks'
# centre fell, in the partition row, and legalization moved them to the
# row's edges: on run P12's tree, clkbuf_1_0_1_clk_regs, which feeds eight
# leaves in the south-west, stood at (290.3, 236.5) um above partition 1,
# and its leaves came 481 ps after it (u_return0's registers at 1,073 ps
# against a mean of 694 ps; setup -396.6 ps and hold -319.1 ps after the
# stage's repairs). The tree builder keeps buffers off macros by default,
# and that did not prevent it. As the plan has it, the clock port feeds a
# trunk to the north and south strips instead: a root buffer at the port,
# a tap buffer for each strip (the north one above the channel nearest the
# port), and the builder grows a tree from each tap, and below each clock
# gate, over its own strip only. The earlier tap then gets delay buffers
# ahead of it, so that both strips' registers meet at one mean.
proc tap_buffer {block master name x y} {
  set inst [odb::dbInst_create $block $master $name]
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  [$inst findITerm Y] connect $net
  return $inst
}

proc build_clock_taps {block port} {
  set port_net [[$block findBTerm $port] getNet]
  set master [[ord::get_db] findMaster BUFx16f_ASAP7_75t_L]
  set partitions {}
  foreach inst [$block getInsts] {
    set m [$inst getMaster]
    if {[$m isBlock] && ![string match fake* [$m getName]]} {
      lappend partitions [$inst getBBox]
    }
  }
  if {![llength $partitions]} {
    error "clock taps: no partition found"
  }
  set row_top [[lindex $partitions 0] yMax]
  set row_bottom [[lindex $partitions 0] yMin]
  set pin [lindex [[lindex [$port_net getBTerms] 0] getBPins] 0]
  set pin_box [lindex [$pin getBoxes] 0]
  set port_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set port_y [$pin_box yMax]

  # The north tap stands above the channel whose middle is nearest the port
  set best ""
  set sorted [lsort -command {apply {{a b} {expr {[$a xMin] - [$b xMin]}}}} $partitions]
  for {set i 0} {$i < [llength $sorted] - 1} {incr i} {
    set middle [expr {([[lindex $sorted $i] xMax] + [[lindex $sorted $i+1] xMin]) / 2}]
    if {$best eq "" || abs($middle - $port_x) < abs($best - $port_x)} {
      set best $middle
    }
  }
  set gap [ord::microns_to_dbu 1.08]
  set root [tap_buffer $block $master clk_trunk $port_x [expr {$port_y + $gap}]]
  set north [tap_buffer $block $master clk_tap_north $best [expr {$row_top + $gap}]]
  set south [tap_buffer $block $master clk_tap_south $port_x [expr {$row_bottom - 4 * $gap}]]

  set moved {north 0 south 0}
  foreach iterm [$port_net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    lassign [[$iterm getInst] getLocation] x y
    set side [expr {$y >= $row_top ? "north" : "south"}]
    $iterm disconnect
    $iterm connect [[[set $side] findITerm Y] getNet]
    dict incr moved $side
  }
  [$root findITerm A] connect $port_net
  foreach tap [list $north $south] {
    [$tap findITerm A] connect [[$root findITerm Y] getNet]
  }
  puts "clock taps: [dict get $moved north] sinks on the north tap, [dict get $moved south] on the south tap"
  return [list [[$north findITerm Y] getNet] [[$south findITerm Y] getNet]]
}

# Nets behind the clock gates under a net, which the builder grows only
# when they are listed
proc gated_clock_nets {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      set output [$inst findITerm GCLK]
      if {$output ne "NULL" && [$output getNet] ne "NULL"} {
        lappend found [$output getNet]
        lappend found {*}[gated_clock_nets [$output getNet]]
      }
    }
  }
  return $found
}

rename clock_tree_synthesis flow_clock_tree_synthesis
proc clock_tree_synthesis {args} {
  set block [ord::get_db_block]
  set taps [build_clock_taps $block clk]
  set nets {}
  foreach tap $taps {
    lappend nets [$tap getName]
    foreach gated [gated_clock_nets $tap] {
      lappend nets [$gated getName]
    }
  }
  # apb_pclk keeps the builder's tree of its own
  set apb [[$block findBTerm apb_pclk] getNet]
  lappend nets [$apb getName]
  foreach gated [gated_clock_nets $apb] {
    lappend nets [$gated getName]
  }
  puts "clock nets given to the tree builder: [llength $nets]"
  # a plain string: a Tcl list would brace the names with escaped brackets
  flow_clock_tree_synthesis {*}$args -clk_nets [join $nets " "]
  # The shared stage hangs the memories on the ungated register leaves,
  # which it finds as clknet_leaf_N_clk
  set leaves {}
  foreach net [$block getNets] {
    if {[regexp {^clknet_leaf_} [$net getName]] && [ungated_under $net clk]} {
      lappend leaves $net
    }
  }
  set index 0
  foreach net $leaves {
    $net rename "clock_leaf_renamed_$index"
    incr index
  }
  set index 0
  foreach net $leaves {
    $net rename "clknet_leaf_${index}_clk"
    incr index
  }
  puts "ungated register leaves of clk: $index"
  even_clock_taps $block $taps
}

# Whether a net lies under the named port's net through buffers only
proc ungated_under {net port} {
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return [expr {[$net getName] eq $port}]
    }
    set input [[$driver getInst] findITerm A]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
      return 0
    }
    set net [$input getNet]
  }
}

# Registers' mean arrival under a tap, walking its tree down through
# buffers and clock gates; the earlier tap is delayed
proc tap_mean {tap_net} {
  set queue [list $tap_net]
  set sum 0.0
  set count 0
  while {[llength $queue]} {
    set queue [lassign $queue net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[string match BUF* [$master getName]] || [string match ICG* [$master getName]]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend queue [$output getNet]
          }
        }
      } elseif {[$master isSequential] && [[$iterm getMTerm] getName] eq "CLK"} {
        set sum [expr {$sum + [pin_arrival $iterm]}]
        incr count
      }
    }
  }
  return [expr {$count ? $sum / $count : 0.0}]
}

proc even_clock_taps {block taps} {
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement
  lassign $taps north south
  set north_mean [tap_mean $north]
  set south_mean [tap_mean $south]
  puts [format "clock taps: north registers at %.1f ps, south at %.1f ps" $north_mean $south_mean]
  set early [expr {$north_mean < $south_mean ? "clk_tap_north" : "clk_tap_south"}]
  set buffers [expr {int(round(abs($north_mean - $south_mean) / 18.0))}]
  set inst [$block findInst $early]
  lassign [$inst getLocation] x y
  set location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
  for {set k 0} {$k < $buffers} {incr k} {
    insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -load_pins [get_pins $early/A] -location $location \
      -buffer_name tap_delay -net_name tap_delay
  }
  estimate_parasitics -placement
  puts [format "clock taps: %d delay buffers ahead of %s; north at %.1f ps, south at %.1f ps" \
    $buffers $early [tap_mean $north] [tap_mean $south]]
}

rename write_db flow_write_db
proc write_db {path} {
  if {[string match *_tree.odb $path]} {
    top_tree_finish
  }
  flow_write_db $path
}

source [file dirname [info script]]/../cts.tcl
