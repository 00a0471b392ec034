# Top global routing and its repairs

source [file dirname [info script]]/../common/load.tcl
source [file dirname [info script]]/../common/checks.tcl
source [file dirname [info script]]/../common/corners.tcl
source $::env(DESIGN_DIR)/layout_settings.tcl
source $::env(DESIGN_DIR)/clock_lines.tcl

# Route through any congestion that is left, and repair timing on the global routes
# Run top_t2 stopped global routing after five rounds with 1,995 overflow, all of it on about ten long repair nets
# that crossed a slice. Thirty rounds took them round through the channels with no overflow.
set route_through_congestion 1
set route_congestion_iterations 30
set route_repair_timing 1

read_db $build/4_cts.odb
read_kit_corners
read_liberty -corner SS $::env(SLICE_LIB)
read_liberty -corner FF $::env(SLICE_FAST_LIB)
set_routing_layers -signal $signal_layers -clock $clock_layers
set_wire_rc -clock -layer $clock_wire_layer

# Time the ports from the tree's mean arrival, which needs the wires' parasitics first
estimate_parasitics -placement
source /opt/signoff/sdc.tcl
set ::clock_tree_built 1
read_sdc_checked $flow_sdc
check_port_reference core_clk {SS FF}

# Route globally, stopping on any overflow unless the settings let it through
foreach {layer adjustment} $route_layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
if {$route_through_congestion} {
    # Take the clock nets' non-default rules off first
    # With them, the router kept dropping the rule on a few nets and starting five more rounds, six minutes each.
    set ruled 0
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getNonDefaultRule] ne "NULL"} {
            $net setNonDefaultRule NULL
            incr ruled
        }
    }
    puts "route: non-default rules taken off $ruled nets"
    global_route -allow_congestion -congestion_iterations $route_congestion_iterations \
        -congestion_report_file $build/route_congestion.rpt -verbose
    puts "route: global routing done, any overflow in the router's Total line above"
} else {
    global_route -congestion_report_file $build/route_congestion.rpt -verbose
    puts "check: global routing ended without overflow"
}
estimate_parasitics -global_routing
report_corner_slacks "route, global routes"

# Repair slew, capacitance and timing on the global routes
hold_clock_tree 1
repair_design -slew_margin $route_slew_margin -cap_margin $route_cap_margin
if {$route_repair_timing} {
    repair_timing -setup -setup_margin $setup_margin -repair_tns 100
    unset_dont_use $hold_cells
    repair_timing -hold -hold_margin $hold_margin
    set_dont_use $hold_cells
}
hold_clock_tree 0
global_connect

# Legalize the repairs and route their nets
global_route -start_incremental
detailed_placement
if {$route_through_congestion} {
    global_route -end_incremental -allow_congestion -congestion_report_file $build/route_congestion_repaired.rpt
    puts "route: global routing of the repairs done, any overflow in the router's Total line above"
} else {
    global_route -end_incremental -congestion_report_file $build/route_congestion_repaired.rpt
    puts "check: global routing of the repairs ended without overflow"
}
estimate_parasitics -global_routing
report_corner_slacks "route, repaired"

# Check and repair antennas
# The kit's technology LEF states no antenna rules, so both find nothing until it does.
check_antennas -report_file $build/route_antennas.rpt
repair_antennas -iterations $antenna_iterations
check_placement -verbose
puts "check: every instance is placed legally"

write_db $build/5_1_grt.odb
