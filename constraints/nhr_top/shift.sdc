# Top shift mode

# Tester clock
# The tester runs clk at 800 MHz, and the phase ring passes every fourth pulse to each column.
create_clock -name scan_clk -period 1250 [get_ports clk]

# Hold the pins that select shift
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

# Phase 0 at its gates' outputs, for slices 0 and 4 and the top's own flops
# Each phase passes one 625 ps pulse of scan_clk every 5 ns, phase n starting on scan_clk's rising edge 2n + 1.
create_generated_clock -name shift_ph0 -source [get_ports clk] -master_clock scan_clk -edges {1 2 9} \
    [get_pins {u_clock_ctrl.g_slice_gate\[0\].u_gate.u_cell/GCLK u_clock_ctrl.g_slice_gate\[4\].u_gate.u_cell/GCLK u_clock_ctrl.u_top_gate.u_cell/GCLK}]

# Phase 1 at its gates' outputs, for slices 1 and 5
create_generated_clock -name shift_ph1 -source [get_ports clk] -master_clock scan_clk -edges {3 4 11} \
    [get_pins {u_clock_ctrl.g_slice_gate\[1\].u_gate.u_cell/GCLK u_clock_ctrl.g_slice_gate\[5\].u_gate.u_cell/GCLK}]

# Phase 2 at its gates' outputs, for slices 2 and 6
create_generated_clock -name shift_ph2 -source [get_ports clk] -master_clock scan_clk -edges {5 6 13} \
    [get_pins {u_clock_ctrl.g_slice_gate\[2\].u_gate.u_cell/GCLK u_clock_ctrl.g_slice_gate\[6\].u_gate.u_cell/GCLK}]

# Phase 3 at its gates' outputs, for slices 3 and 7
create_generated_clock -name shift_ph3 -source [get_ports clk] -master_clock scan_clk -edges {7 8 15} \
    [get_pins {u_clock_ctrl.g_slice_gate\[3\].u_gate.u_cell/GCLK u_clock_ctrl.g_slice_gate\[7\].u_gate.u_cell/GCLK}]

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
set first_outside [at_mean_arrival shift_ph0]
set last_outside [at_mean_arrival shift_ph3]

# Scan pins, 40% of the shift period each side
# A chain enters at the top's own segment on phase 0 and leaves from slices 3 and 7 on phase 3.
set_input_delay {*}$first_outside -max 2000 [get_ports {scan_in* scan_en}]
set_input_delay {*}$first_outside -min 0 [get_ports {scan_in* scan_en}]
set_output_delay {*}$last_outside -max 2000 [get_ports scan_out*]
set_output_delay {*}$last_outside -min 0 [get_ports scan_out*]

# Functional pins, half the shift period each side, against the top's own phase
set inputs [get_ports {pipe_req_valid* pipe_req_head* pipe_req_tag* pipe_rsp_ready* tbl_credit tbl_rsp_valid tbl_rsp_data*
    upd_valid upd_data* apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata*}]
set outputs [get_ports {pipe_req_ready* pipe_rsp_valid* pipe_rsp_tag* pipe_rsp_status* pipe_rsp_result* tbl_req_valid
    tbl_req_addr* upd_ready apb_prdata* apb_pready apb_pslverr}]
set_input_delay {*}$first_outside -max 2500 $inputs
set_input_delay {*}$first_outside -min 0 $inputs
set_output_delay {*}$first_outside -max 2500 $outputs
set_output_delay {*}$first_outside -min 0 $outputs

# Resets, counted from the ideal clock edge
# No register launches them, and their bound below ignores clock latency, so a reference register deep in the
# tree would only shift them by its latency.
set resets [get_ports {rst_n presetn}]
set_input_delay -clock shift_ph0 -max 0 $resets
set_input_delay -clock shift_ph0 -min 0 $resets

# Bound the asynchronous resets to one core cycle
# Each feeds only two-flop synchronizers, which leave the release to their second stage.
set_max_delay 1000 -ignore_clock_latency -from [get_ports {rst_n presetn}]

# Drop hold on the asynchronous resets, whose synchronizers take any arrival
set_false_path -hold -from [get_ports {rst_n presetn}]
