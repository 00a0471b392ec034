# Top functional mode

# Core clock
create_clock -name core_clk -period 1000 [get_ports clk]

# APB clock
create_clock -name apb_clk -period 10000 [get_ports pclk]

# Hold the test pins low, as the tester does outside shift and capture
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# Stop core_clk at the APB clock mux
# With test_mode held low the mux passes pclk alone, and this keeps the timer from taking its phase 0 input as a second clock.
set_disable_timing -from B1 -to Y [get_cells u_clock_ctrl.u_apb_mux.u_cell]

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
set core_outside [at_mean_arrival core_clk]
set apb_outside [at_mean_arrival apb_clk]

proc set_port_budget {outside pattern budget} {
    set inputs [get_ports -quiet -filter "direction == input" $pattern]
    set outputs [get_ports -quiet -filter "direction == output" $pattern]
    set_input_delay {*}$outside -max $budget $inputs
    set_input_delay {*}$outside -min 0 $inputs
    set_output_delay {*}$outside -max $budget $outputs
    set_output_delay {*}$outside -min 0 $outputs
}

# Pipeline ports
set_port_budget $core_outside pipe_* 400

# Update port
set_port_budget $core_outside upd_* 500

# Table port, whose memory is across the die
set_port_budget $core_outside tbl_* 550

# APB port
set_port_budget $apb_outside apb_* 4500

# Resets, counted from the ideal clock edge
# No register launches them, and their bound below ignores clock latency, so a reference register deep in the
# tree would only shift them by its latency.
set resets [get_ports {rst_n presetn}]
set_input_delay -clock core_clk -max 0 $resets
set_input_delay -clock core_clk -min 0 $resets

# Test and scan pins, half the core cycle
# Case analysis holds the test pins, and the scan pins reach no register until the chains are stitched.
set others [get_ports {test_mode scan_en scan_in*}]
set_input_delay {*}$core_outside -max 500 $others
set_input_delay {*}$core_outside -min 0 $others
set_output_delay {*}$core_outside -max 500 [get_ports scan_out*]
set_output_delay {*}$core_outside -min 0 [get_ports scan_out*]

# Bound the APB handshake between the clocks to one core cycle
# Request and acknowledgment pass two-flop synchronizers, and the index, data and response they qualify stay still
# while they are high. One core cycle keeps those bits settled well before the synchronized edge uses them.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks apb_clk] -to [get_clocks core_clk]
set_max_delay 1000 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks apb_clk]

# Drop hold between the clocks, which share no edges
set_false_path -hold -from [get_clocks apb_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks apb_clk]

# Bound the asynchronous resets to one core cycle
# Each feeds only two-flop synchronizers, which leave the release to their second stage.
set_max_delay 1000 -ignore_clock_latency -from [get_ports {rst_n presetn}]

# Drop hold on the asynchronous resets, whose synchronizers take any arrival
set_false_path -hold -from [get_ports {rst_n presetn}]
