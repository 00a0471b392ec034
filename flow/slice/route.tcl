# Slice routing

source [file dirname [info script]]/../common/load.tcl
source [file dirname [info script]]/../common/checks.tcl
source [file dirname [info script]]/../common/corners.tcl
source $::env(DESIGN_DIR)/layout_settings.tcl

read_db $build/4_cts.odb
read_kit_corners
source /opt/signoff/sdc.tcl
set ::clock_tree_built 1
read_sdc_checked $flow_sdc
set_routing_layers -signal $signal_layers -clock $clock_layers

# Route globally, stopping on any overflow
foreach {layer adjustment} $route_layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_report_file $build/route_congestion.rpt -verbose
puts "check: global routing ended without overflow"

# Repair timing on the global routes
# The tree builder's estimate leaves out the detours around the macro band, which the global routes show.
estimate_parasitics -global_routing
report_corner_slacks "route, global routes"

# Repair slew and capacitance on the global routes
# Nets that run around the macro band are longer than placement estimated, and broke the slew limit when
# only timing was repaired here.
repair_design -slew_margin $route_slew_margin -cap_margin $route_cap_margin
repair_timing -setup -setup_margin $setup_margin -repair_tns 100
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $hold_margin
set_dont_use $hold_cells
global_connect

# Legalize the repairs and route their nets
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $build/route_congestion_repaired.rpt
puts "check: global routing of the repairs ended without overflow"
estimate_parasitics -global_routing
report_corner_slacks "route, repaired"

# Check antennas
# The kit's technology LEF states no antenna rules, so this check can find nothing.
check_antennas -report_file $build/route_antennas.rpt

# Route in detail
# The three markers that the stacked memories leave stay from the 12th iteration on, so later ones only cost time.
detailed_route -output_drc $build/route_drc.rpt -droute_end_iter 20 -verbose 1
set violations 0
if {[file exists $build/route_drc.rpt]} {
    set file [open $build/route_drc.rpt]
    set violations [regexp -all -line {^\s*violation type:} [read $file]]
    close $file
}
puts "route: $violations violations after detailed routing"

write_db $build/5_route.odb
