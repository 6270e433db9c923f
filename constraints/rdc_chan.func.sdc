# ============================================================
# rdc_chan.func.sdc : channel partition, functional mode
# ============================================================

# Units are the ASAP7 Liberty's: ps and fF.

# ------------------------------------------------------------
# Clock
# ------------------------------------------------------------
create_clock -name clk -period 1250 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold  8  [get_clocks clk]

# ------------------------------------------------------------
# Mode
# ------------------------------------------------------------
# Scan shift and the clock gates' test enable are off in functional mode
set_case_analysis 0 [get_ports scan_en]

# ------------------------------------------------------------
# On-chip variation
# ------------------------------------------------------------
set_timing_derate -early 0.95 -cell_delay -net_delay
set_timing_derate -late  1.05 -cell_delay -net_delay

# The register files have only a typical view, so they carry twice the derate
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeregfile_64x64 */fakeregfile_32x46}]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells {*/fakeregfile_64x64 */fakeregfile_32x46}]

# ------------------------------------------------------------
# Port drive and load
# ------------------------------------------------------------
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# ------------------------------------------------------------
# Port budgets
# ------------------------------------------------------------
# Every input comes from a register at the top and every output goes to
# one. An input budget is that register's clock-to-output (70 ps at SS)
# plus its wire to the pin of the farthest copy of the partition, at
# 0.5 ps/um of buffered M5 and M6. An output budget is the same wire plus
# the logic and setup ahead of the capturing register. Each sum is rounded
# up to leave margin for the top's own paths. Distances come from the top
# floorplan: partitions of about 130 um in one row at a 140 um pitch, a
# 40 um north strip, a 110 um south strip, APB and resets on the west.
#
#   pins          top register                     wire (um)  logic (ps)  budget (ps)
#   lk_* in       steering register, north strip   420        0           300
#   lk_ready      steering hold and ready logic    420        150         400
#   cfg_* in      APB core side, west strip        510        0           350
#   cfg_rdata     APB read data select, west       510        100         400
#   rst_n         reset pipeline, west strip       510        0           350
#   bq_ready      scheduler output buffer, south   120        0           150
#   bq_* out      scheduler output buffer, south   120        100         200
#   ret_* in      return engine, south strip       120        150         300
#   wl_* out      return engine grant, south       300        300         600
#   scan_*        40% of the period
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# North edge, lookups and configuration
set lookups [get_ports {lk_valid[*] lk_addr[*] lk_mask[*] lk_tag[*]}]
set_input_delay  {*}$outside -max 300 $lookups
set_input_delay  {*}$outside -min 0   $lookups
set_output_delay {*}$outside -max 400 [get_ports {lk_ready[*]}]
set_output_delay {*}$outside -min 0   [get_ports {lk_ready[*]}]

set config [get_ports {cfg_valid cfg_write cfg_addr[*] cfg_wdata[*]}]
set_input_delay  {*}$outside -max 350 $config
set_input_delay  {*}$outside -min 0   $config
set_output_delay {*}$outside -max 400 [get_ports {cfg_rdata[*]}]
set_output_delay {*}$outside -min 0   [get_ports {cfg_rdata[*]}]

# South edge, queues, return and lists
set_input_delay  {*}$outside -max 150 [get_ports {bq_ready[*]}]
set_input_delay  {*}$outside -min 0   [get_ports {bq_ready[*]}]
set queues [get_ports {bq_valid[*] bq_data[*]}]
set_output_delay {*}$outside -max 200 $queues
set_output_delay {*}$outside -min 0   $queues

set returns [get_ports {ret_*}]
set_input_delay  {*}$outside -max 300 $returns
set_input_delay  {*}$outside -min 0   $returns

set lists [get_ports {wl_*}]
set_output_delay {*}$outside -max 600 $lists
set_output_delay {*}$outside -min 0   $lists

# Reset
set_input_delay  {*}$outside -max 350 [get_ports rst_n]
set_input_delay  {*}$outside -min 0   [get_ports rst_n]

# Scan
set scan_inputs [get_ports {scan_en scan_in[*]}]
set_input_delay  {*}$outside -max 500 $scan_inputs
set_input_delay  {*}$outside -min 0   $scan_inputs
set_output_delay {*}$outside -max 500 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0   [get_ports {scan_out[*]}]
