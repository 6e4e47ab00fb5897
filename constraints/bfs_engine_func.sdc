# CLOCKS
create_clock -name clk -period 1000 [get_ports clk]
create_clock -name fclk -period 2000 [get_ports fclk]
set_clock_uncertainty -setup 30 [get_clocks {clk fclk}]
set_clock_uncertainty -hold 8 [get_clocks {clk fclk}]

# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The SRAM has a typical view only, so it carries twice the derate of the cells around it.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram_256x64]

# MODE
# Functional mode holds the scan enable and the test mode low.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# DRIVERS AND LOADS
# The engine's timing views take an input slew in place of the driver, because write_timing_model
# would count the driver's delay into every arc.
if {[info exists ::timing_view]} {
  set_input_transition 40 [all_inputs]
} else {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 10 [all_outputs]

# CROSSING BETWEEN CLK AND FCLK
# Register accesses cross by a four-phase request and acknowledge. The address, data and write flag
# are held from before the request rises until the acknowledge returns, so only their flight time
# counts. It is bounded to one clk period in each direction, well inside the two destination cycles
# that the request synchronizer takes, and has no hold check, since the receiver samples the held
# data only after the synchronizer has seen the request.
set_max_delay -ignore_clock_latency 1000 -from [get_clocks fclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks fclk] -to [get_clocks clk]
set_max_delay -ignore_clock_latency 1000 -from [get_clocks clk] -to [get_clocks fclk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks fclk]

# PORT BUDGETS
# Delays outside the engine, counted from the mean clock arrival at its registers
source /opt/signoff/sdc.tcl
set engine [at_mean_arrival clk]
set fabric [at_mean_arrival fclk]

# Edge fetcher, north
set fetch_in  [get_ports {ef_vtx_ready* ef_nbr_valid* ef_nbr_last* ef_nbr_id* ef_cancel_ready*}]
set fetch_out [get_ports {ef_vtx_valid* ef_vtx_id* ef_nbr_ready* ef_cancel_valid* ef_cancel_id*}]
set_input_delay  {*}$engine -max 400 $fetch_in
set_input_delay  {*}$engine -min 0   $fetch_in
set_output_delay {*}$engine -max 400 $fetch_out
set_output_delay {*}$engine -min 0   $fetch_out

# NoC, east
set noc_in  [get_ports {noc_req_o_ready noc_rsp_i_valid noc_rsp_i_word* noc_rsp_i_tag* noc_req_i_valid noc_req_i_vertex* noc_req_i_tag* noc_rsp_o_ready}]
set noc_out [get_ports {noc_req_o_valid noc_req_o_vertex* noc_req_o_tag* noc_rsp_i_ready noc_req_i_ready noc_rsp_o_valid noc_rsp_o_word* noc_rsp_o_tag*}]
set_input_delay  {*}$engine -max 550 $noc_in
set_input_delay  {*}$engine -min 0   $noc_in
set_output_delay {*}$engine -max 550 $noc_out
set_output_delay {*}$engine -min 0   $noc_out

# Writeback, south
set_input_delay  {*}$engine -max 450 [get_ports wb_credit]
set_input_delay  {*}$engine -min 0   [get_ports wb_credit]
set_output_delay {*}$engine -max 450 [get_ports {wb_valid wb_data*}]
set_output_delay {*}$engine -min 0   [get_ports {wb_valid wb_data*}]

# AHB-Lite slave, south, on fclk
set ahb_in  [get_ports {ahb_hsel ahb_haddr* ahb_htrans* ahb_hwrite ahb_hsize* ahb_hready ahb_hwdata*}]
set ahb_out [get_ports {ahb_hreadyout ahb_hresp ahb_hrdata*}]
set_input_delay  {*}$fabric -max 900 $ahb_in
set_input_delay  {*}$fabric -min 0   $ahb_in
set_output_delay {*}$fabric -max 900 $ahb_out
set_output_delay {*}$fabric -min 0   $ahb_out

# Scan, south. Chains 0 to 19 run on clk and chain 20 on fclk.
set scan_engine_in {}
set scan_engine_out {}
for {set chain 0} {$chain < 20} {incr chain} {
  lappend scan_engine_in "scan_in\[$chain\]"
  lappend scan_engine_out "scan_out\[$chain\]"
}
set_input_delay  {*}$engine -max 450 [get_ports $scan_engine_in]
set_input_delay  {*}$engine -min 0   [get_ports $scan_engine_in]
set_output_delay {*}$engine -max 450 [get_ports $scan_engine_out]
set_output_delay {*}$engine -min 0   [get_ports $scan_engine_out]
set_input_delay  {*}$fabric -max 450 [get_ports {scan_in[20]}]
set_input_delay  {*}$fabric -min 0   [get_ports {scan_in[20]}]
set_output_delay {*}$fabric -max 450 [get_ports {scan_out[20]}]
set_output_delay {*}$fabric -min 0   [get_ports {scan_out[20]}]

# RESETS
set_input_delay {*}$engine 0 [get_ports rst_n]
set_input_delay {*}$fabric 0 [get_ports frst_n]

# rst_n and frst_n are asynchronous and reach only the first stage of their own two-flop
# synchronizer. Each is bounded to one period of its clock and has no hold check.
set_max_delay -ignore_clock_latency 1000 -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
set_max_delay -ignore_clock_latency 2000 -from [get_ports frst_n]
set_false_path -hold -from [get_ports frst_n]
