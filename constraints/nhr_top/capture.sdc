# Top capture mode

# Tester clock
# The tester runs clk at 200 MHz, and every phase gate is open.
create_clock -name capture_clk -period 5000 [get_ports clk]

# Hold the pins that select capture
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# Drive and load every port
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# Margins
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Port budgets, counted from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival capture_clk]

# Scan pins, 40% of the capture period each side
set_input_delay {*}$outside -max 2000 [get_ports {scan_in* scan_en}]
set_input_delay {*}$outside -min 0 [get_ports {scan_in* scan_en}]
set_output_delay {*}$outside -max 2000 [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]

# Functional pins, half the capture period each side
set inputs [get_ports {pipe_req_valid* pipe_req_head* pipe_req_tag* pipe_rsp_ready* tbl_credit tbl_rsp_valid tbl_rsp_data*
    upd_valid upd_data* apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata*}]
set outputs [get_ports {pipe_req_ready* pipe_rsp_valid* pipe_rsp_tag* pipe_rsp_status* pipe_rsp_result* tbl_req_valid
    tbl_req_addr* upd_ready apb_prdata* apb_pready apb_pslverr}]
set_input_delay {*}$outside -max 2500 $inputs
set_input_delay {*}$outside -min 0 $inputs
set_output_delay {*}$outside -max 2500 $outputs
set_output_delay {*}$outside -min 0 $outputs

# Resets, counted from the ideal clock edge
# No register launches them, and their bound below ignores clock latency, so a reference register deep in the
# tree would only shift them by its latency.
set resets [get_ports {rst_n presetn}]
set_input_delay -clock capture_clk -max 0 $resets
set_input_delay -clock capture_clk -min 0 $resets

# Bound the asynchronous resets to one core cycle
# Each feeds only two-flop synchronizers, which leave the release to their second stage.
set_max_delay 1000 -ignore_clock_latency -from [get_ports {rst_n presetn}]

# Drop hold on the asynchronous resets, whose synchronizers take any arrival
set_false_path -hold -from [get_ports {rst_n presetn}]
