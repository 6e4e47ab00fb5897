# CLOCK
create_clock -name clk -period 1000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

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
# Each input comes from a spine repeater, and each output drives the spine wire up to the next one.
# The timing views of the partition take an input slew in place of the driver, because
# write_timing_model would count the driver's delay into every arc.
if {[info exists ::timing_view]} {
  set_input_transition 40 [all_inputs]
} else {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 10 [all_outputs]

# PORT BUDGETS
# Delays outside the partition, counted from the mean clock arrival at its registers. Each gives the
# partition half of the slack that flat timing across both levels showed on its ports.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Crossbar, at the spine centre
set_input_delay  {*}$outside -max 430 [get_ports lq_ready*]
set_output_delay {*}$outside -max 740 [get_ports {lq_valid* lq_id* lq_slot*}]
set_input_delay  {*}$outside -max 400 [get_ports lr_*]
set_input_delay  {*}$outside -max 470 [get_ports bq_*]
set_output_delay {*}$outside -max 580 [get_ports br_*]

# Edge fetcher and writeback, at the ends of the spine
set_input_delay  {*}$outside -max 310 [get_ports {ef_vtx_ready* ef_nbr_valid* ef_nbr_last* ef_nbr_id* ef_cancel_ready*}]
set_output_delay {*}$outside -max 720 [get_ports {ef_vtx_valid* ef_vtx_id* ef_nbr_ready* ef_cancel_valid* ef_cancel_id*}]
set_input_delay  {*}$outside -max 380 [get_ports pw_ready*]
set_output_delay {*}$outside -max 530 [get_ports {pw_valid* pw_vertex* pw_parent*}]

# Level control, events, reset and scan, at the south end of the spine
set_input_delay  {*}$outside -max 370 [get_ports {lc_init lc_level lc_parity lc_limit* lc_root*}]
set_output_delay {*}$outside -max 440 [get_ports {lc_busy lc_idle}]
set_output_delay {*}$outside -max 530 [get_ports pc_*]
set_input_delay  {*}$outside -max 550 [get_ports {rst_n scan_in*}]
set_output_delay {*}$outside -max 500 [get_ports scan_out*]

# Minimum delays are zero on every port above
set budgeted_in [get_ports {lq_ready* lr_* bq_* ef_vtx_ready* ef_nbr_valid* ef_nbr_last* ef_nbr_id* ef_cancel_ready*
  pw_ready* lc_init lc_level lc_parity lc_limit* lc_root* rst_n scan_in*}]
set budgeted_out [get_ports {lq_valid* lq_id* lq_slot* br_* ef_vtx_valid* ef_vtx_id* ef_nbr_ready* ef_cancel_valid*
  ef_cancel_id* pw_valid* pw_vertex* pw_parent* lc_busy lc_idle pc_* scan_out*}]
set_input_delay  {*}$outside -min 0 $budgeted_in
set_output_delay {*}$outside -min 0 $budgeted_out
