# ============================================================
# port_buffers.tcl : a buffer between each bare port and its logic
# ============================================================
# A signal port that meets combinational logic gets a buffer in between;
# ports on registers, clock gates, buffers, inverters and macros stay as
# they are, and clock ports keep their tree. An output needs a buffer or an
# inverter as its driver. The partition's ECO stage (eco.tcl) holds the
# same procedure; it sources this file when that stage next changes, since
# an edit there reruns the signed-off partition's ECO.
proc buffer_bare_ports {block cell clock_ports} {
  set count 0
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$bterm getName] in $clock_ports} {
      continue
    }
    set bare 0
    if {[$bterm getIoType] eq "OUTPUT"} {
      set bare 1
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && [regexp {^(BUF|INV)} [[[$iterm getInst] getMaster] getName]]} {
          set bare 0
        }
      }
    } else {
      foreach iterm [$net getITerms] {
        set master [[$iterm getInst] getMaster]
        if {![regexp {^(S?DF|ASYNC_DFF|DHL|DLL|ICG|BUF|INV|fake)} [$master getName]] && ![$master isBlock]} {
          set bare 1
        }
      }
    }
    if {!$bare} {
      continue
    }
    set box [$bterm getBBox]
    set location [list [ord::dbu_to_microns [$box xCenter]] [ord::dbu_to_microns [$box yCenter]]]
    insert_buffer -buffer_cell $cell -net [get_nets [$net getName]] -location $location \
      -buffer_name port_buffer -net_name port_buffer_net
    incr count
  }
  puts "ports buffered: $count"
  return $count
}
