# Top layout settings

# Clock tree
# The trunks to the slices run on M6 and M7, whose resistance is about that of M6.
set clock_wire_layer M6
set clock_root_buffer BUFx12_ASAP7_75t_L
set clock_buffers {BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set clock_cluster_size 12
set clock_cluster_diameter 30
# Split clock wires longer than this before the lines are balanced. Gated nets such as a column's send clock
# reach sinks spread along the spine, and at the repair's default length 56 clock pins were over 60 ps at TT on
# run top_t11's tree database, 17 with this length.
set clock_max_wire 60
set top_clock_gate u_clock_ctrl.u_top_gate.u_cell
set apb_clock_mux u_clock_ctrl.u_apb_mux.u_cell
set clock_delay_buffer BUFx4_ASAP7_75t_L
set clock_delay_step 25
set clock_balance_tolerance 20
set clock_delay_rounds 6

# Clock-to-output of the kit's scan flop (SDFHx1, LVT) at 20 ps of clock slew and 2.88 fF, in ps
# The slice's port registers are found from its view's clock-to-output less this.
set register_clock_to_output {SS 70 FF 36}

# Timing repair
set flow_sdc constraints/nhr_top/layout.sdc
set port_reference_tolerance 30
set setup_margin 10
set hold_margin 10
set hold_cells {HB*xp67_ASAP7_75t_L HB*xp67_ASAP7_75t_R}

# Routing
set route_slew_margin 15
set route_cap_margin 15
set route_layer_adjustments {M2 0.5 M3 0.3 M4 0.2 M5 0.2 M6 0.1 M7 0.1}
set antenna_iterations 5
set route_iterations 20

# Fill and extraction
# The kit gives M8 and M9 no resistance. These are the extraction rules' values.
set filler_cells {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L}
set supply_layer_resistance {M8 8.4e-3 M9 8.9e-3}
