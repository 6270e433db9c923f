# ============================================================
# rdc_top.func.sdc : read combiner top, functional mode
# ============================================================

# Units are the ASAP7 Liberty's: ps and fF.

# ------------------------------------------------------------
# Clocks
# ------------------------------------------------------------
create_clock -name clk      -period 1250  [get_ports clk]
create_clock -name apb_pclk -period 10000 [get_ports apb_pclk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

# ------------------------------------------------------------
# Mode
# ------------------------------------------------------------
# Scan shift, the clock gates' test enable and the reset bypass are off
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# Each partition's scan inputs are tied low in the RTL and, in the layout,
# driven by an AND gate with the scan enable (the scan stage's gate in front
# of each partition), so they are 0 whenever scan_en is. The timer does not
# carry the enable's constant through the gate, and would otherwise leave
# these 32 partition inputs as unconstrained endpoints.
set_case_analysis 0 [get_pins {u_chan*/scan_in[*]}]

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
# clk: north edge, client ports
# ------------------------------------------------------------
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]

set clients_in  [get_ports {cl_req_valid[*] cl_req_addr[*] cl_req_mask[*] cl_req_tag[*]}]
set clients_out [get_ports {cl_req_ready[*] cl_rsp_*}]
set_input_delay  {*}$core -max 600 $clients_in
set_input_delay  {*}$core -min 0   $clients_in
set_output_delay {*}$core -max 560 $clients_out
set_output_delay {*}$core -min 0   $clients_out

# ------------------------------------------------------------
# clk: south edge, scheduler and read return
# ------------------------------------------------------------
set south_in  [get_ports {sch_ready[*] rr_*}]
set south_out [get_ports {sch_valid[*] sch_data[*]}]
set_input_delay  {*}$core -max 450 $south_in
set_input_delay  {*}$core -min 0   $south_in
set_output_delay {*}$core -max 480 $south_out
set_output_delay {*}$core -min 0   $south_out

# ------------------------------------------------------------
# clk: scan and test ports
# ------------------------------------------------------------
# Chains 0 to 7 shift on clk, chain 8 on apb_pclk
set test_in  [get_ports {scan_en test_mode
                         scan_in[0] scan_in[1] scan_in[2] scan_in[3]
                         scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set test_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3]
                         scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay  {*}$core -max 500 $test_in
set_input_delay  {*}$core -min 0   $test_in
set_output_delay {*}$core -max 500 $test_out
set_output_delay {*}$core -min 0   $test_out

# ------------------------------------------------------------
# apb_pclk: west edge, APB and its scan chain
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
# Each reset pin reaches only the clears of its own reset synchronizer. The
# bound keeps the release within one core cycle of the pin, and a hold check
# has no meaning for an asynchronous input.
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
