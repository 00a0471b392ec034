# Top flow settings

set design nhr_top

# Synthesis
set clock_period_ps 1000
set abc_driver_cell BUFx2_ASAP7_75t_L
set abc_load_ff 3.898

# Outline, two rows of four slices around the spine
# Channels are set under the specification's 12 um, so that snapping the slices to the track grid
# keeps every one within it.
set slice_master nhr_slice
set slice_columns 4
set channel_width 11.5
set core_margin 1.08

# Spine, sized by the wires that cross its middle on the horizontal layers, or by the top's cells
# M2 is left to the cells' own wiring.
set spine_crossing_signals 1300
set spine_layers {M4 M6}
set spine_track_use 0.60
set spine_cell_use 0.18

# Rows and taps
set tap_distance 25
set slice_row_halo 2.0

# Pins by edge
# The pipeline ports sit at the spine's height, west and east, and the rest at the centre gap between
# the columns, north and south.
set west_ports {0 1 2 3}
set east_ports {4 5 6 7}
set pipe_section "Pipeline ports"
set north_pins {tbl_req_valid tbl_req_addr tbl_credit tbl_rsp_valid tbl_rsp_data upd_valid upd_ready upd_data}
set south_pins {scan_in scan_en test_mode rst_n clk pclk presetn apb_psel apb_penable apb_pwrite apb_paddr apb_pwdata
    apb_prdata apb_pready apb_pslverr scan_out}
set side_pin_layers {M4 M6}
set end_pin_layers {M5 M3}
set pin_span_margin 1.0
set pin_depth 0.3

# Power grid
# Rails and the M5 and M6 straps serve the spine and channels. M7 joins those and the slices' M6 pins, and M8 and M9
# carry the current from the bumps. M8 and M9 carry no signals, so their straps stand at the kit's wide-metal
# spacing. At a 25 and 50 um pitch they dropped 12.1% of VDD in run top_t2.
set rail_layers {M1 M2}
set rail_width 0.018
set strap_layers {M5 M6 M7 M8 M9}
set strap_widths {0.12 0.288 0.544 1.6 1.6}
set strap_spacings {0.072 0.096 4.856 1.0 1.0}
set strap_pitches {5.4 5.4 10.8 5.2 5.2}
set strap_offsets {0.3 0.513 2.0 1.0 1.0}
set slice_power_layer M6
set supply_pin_layer M9
set bump_pitch 50.0
set bump_pad 16.0

# Placement
set signal_layers M2-M7
set clock_layers M4-M7
set place_density 0.50
set cell_padding 1
set flow_sdc constraints/nhr_top/flow.sdc
