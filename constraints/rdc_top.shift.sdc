# ============================================================
# rdc_top.shift.sdc : read combiner top, scan shift mode
# ============================================================

# Units are the ASAP7 Liberty's: ps and fF.

# ------------------------------------------------------------
# Clocks
# ------------------------------------------------------------
create_clock -name clk      -period 10000 [get_ports clk]
create_clock -name apb_pclk -period 10000 [get_ports apb_pclk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

# ------------------------------------------------------------
# Mode
# ------------------------------------------------------------
# Shift selects the scan input of every flop, opens every clock gate and
# takes both resets straight from their pins
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# ------------------------------------------------------------
# On-chip variation
# ------------------------------------------------------------
set_timing_derate -early 0.95 -cell_delay -net_delay
set_timing_derate -late  1.05 -cell_delay -net_delay

# The staging RAMs have only a typical view, so they carry twice the derate
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_64x256]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeram7_64x256]

# ------------------------------------------------------------
# Port drive and load
# ------------------------------------------------------------
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# ------------------------------------------------------------
# clk: client, scheduler, read-return and scan ports
# ------------------------------------------------------------
# Every port gets 40% of the shift period
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]

set core_in  [get_ports {cl_req_valid[*] cl_req_addr[*] cl_req_mask[*] cl_req_tag[*]
                         sch_ready[*] rr_* scan_en test_mode
                         scan_in[0] scan_in[1] scan_in[2] scan_in[3]
                         scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set core_out [get_ports {cl_req_ready[*] cl_rsp_* sch_valid[*] sch_data[*]
                         scan_out[0] scan_out[1] scan_out[2] scan_out[3]
                         scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay  {*}$core -max 4000 $core_in
set_input_delay  {*}$core -min 0    $core_in
set_output_delay {*}$core -max 4000 $core_out
set_output_delay {*}$core -min 0    $core_out

# ------------------------------------------------------------
# apb_pclk: APB and its scan chain
# ------------------------------------------------------------
set apb [at_mean_arrival apb_pclk]

set apb_in  [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*] scan_in[8]}]
set apb_out [get_ports {apb_prdata[*] apb_pready apb_pslverr scan_out[8]}]
set_input_delay  {*}$apb -max 4000 $apb_in
set_input_delay  {*}$apb -min 0    $apb_in
set_output_delay {*}$apb -max 4000 $apb_out
set_output_delay {*}$apb -min 0    $apb_out

# ------------------------------------------------------------
# Resets
# ------------------------------------------------------------
# Both resets assert asynchronously, into their synchronizers and, with
# test_mode, past them into the reset registers. The bound keeps each
# release within one core cycle of the pin, and a hold check has no meaning
# for an asynchronous input.
set_input_delay {*}$core 0 [get_ports rst_n]
set_input_delay {*}$apb  0 [get_ports apb_presetn]
set_max_delay 1250 -ignore_clock_latency -from [get_ports {rst_n apb_presetn}]
set_false_path -hold -from [get_ports {rst_n apb_presetn}]

# ------------------------------------------------------------
# Crossings between clk and apb_pclk
# ------------------------------------------------------------
# The request and acknowledge toggles and each side's running state pass
# two-flop synchronizers with no clear. The address, write data and read data
# are held stable from the toggle until the other side has taken them. One
# core period bounds each of these paths, well inside the two synchronizer
# stages, and hold between the unrelated clocks has no meaning.
set_max_delay 1250 -ignore_clock_latency -from [get_clocks apb_pclk] -to [get_clocks clk]
set_max_delay 1250 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks apb_pclk]
set_false_path -hold -from [get_clocks apb_pclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks apb_pclk]
