# ============================================================
# eco.tcl : the top's scripted stage on the routed database
# ============================================================
# Runs after the top's detailed route, on the filled database.
#
# Supply pins of dont_touch cells: the global route marks the port
# buffers dont_touch so that its repairs keep them, and global_connect
# leaves dont_touch instances as they are. Run P15's routed database held
# the 37 port buffers with their 74 supply pins on no net (the floorplan
# check's 'supplies connected'); the detailed route's global_connect had
# passed them over. Here the mark is lifted for the connection and set
# again. The cells' rails already lie on the rows' rails, so no wire
# changes.
#
# The top's hold repair on the routed database is not part of this stage
# yet (runs/p15_top_route_clock_wires.rst).

source [file dirname [info script]]/../open.tcl
set ::clock_tree_built 1
open_stage 1
set block [ord::get_db_block]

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

# ------------------------------------------------------------
# Final views, as the detailed route writes them
# ------------------------------------------------------------
set base [file rootname $::env(OUT)]
write_db      $::env(OUT)
write_def     $base.def
write_verilog $base.v
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef    $base.spef

report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -max -digits 1
report_tns -min -digits 1
report_design_area
