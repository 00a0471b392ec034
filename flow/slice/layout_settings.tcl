# Slice layout settings

# Scan
set scan_chain_count 16
set synchronizer_pattern {(^|\.)u_\w*sync\.}
set port_buffer_cell BUFx2_ASAP7_75t_R
set scan_enable_branch_buffer BUFx8_ASAP7_75t_R
set scan_enable_leaf_buffer BUFx4_ASAP7_75t_R
set scan_enable_leaves 12

# Clock tree and repair
set clock_wire_layer M5
set clock_root_buffer BUFx12_ASAP7_75t_L
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set memory_clock_buffer BUFx12_ASAP7_75t_L
set memory_clock_buffer_delay 45
set memory_clock_lead 60
set memory_clock_reach 20.0
set memory_clock_um_cost 0.5
set setup_margin 10
set hold_margin 10
set hold_cells {HB*xp67_ASAP7_75t_L HB*xp67_ASAP7_75t_R}

# Routing
set route_slew_margin 15
set route_cap_margin 15
set route_layer_adjustments {M2 0.45 M3 0.3 M4 0.2 M5 0.2}
set filler_cells {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L}
