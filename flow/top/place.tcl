# Top placement

source [file dirname [info script]]/../common/load.tcl
source [file dirname [info script]]/../common/checks.tcl

read_db $build/3_global_place.odb
read_kit_timing
read_liberty $::env(SLICE_LIB)
read_sdc_checked $flow_sdc
set_routing_layers -signal $signal_layers -clock $clock_layers

# Give every tied pin a tie cell of its own
# Synthesis maps each constant to one tie cell. Its net ran across the die to the slices' clock gates, at 4.4 ns
# of slew in run top_t2.
foreach {cell pin} [list $tie_low_cell L $tie_high_cell H] {
    set library [get_name [get_property [lindex [get_lib_cells $cell] 0] library]]
    repair_tie_fanout -separation 0 $library/$cell/$pin
}

# Repair slew, capacitance and fanout
estimate_parasitics -placement
repair_design
global_connect

# Legalize
detailed_placement
optimize_mirroring
check_placement -verbose

# Check the result
check_constrained
check_macros
check_supply_pins

# Report timing at the slow corner
estimate_parasitics -placement
report_worst_slack -max
report_tns
report_worst_slack -min
report_design_area
tee -file $build/place_timing.rpt -quiet {
    report_checks -path_delay max -group_path_count 10 -format full_clock_expanded -fields {fanout cap slew input_pin}
}
tee -file $build/place_endpoints.rpt -quiet {
    report_checks -path_delay max -group_path_count 200 -endpoint_path_count 1 -format end
}

write_db $build/3_place.odb

# Route globally, with the GUI up so that its congestion heat map takes the result
# The route only estimates congestion, so it gives critical nets no priority, which took over 20 minutes here,
# and stops after ten rounds of rip-up, which took 15 minutes more.
# The GUI runs without a display. The placement picture is 4000 pixels wide, so that the cells show.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
lassign [[odb::dbStringProperty_find $block spine] getValue] spine_bottom spine_top
set die [$block getDieArea]
set spine_view [list [expr {[$die xMin] / double($dbu)}] [expr {$spine_bottom / double($dbu) - 10}] \
    [expr {[$die xMax] / double($dbu)}] [expr {$spine_top / double($dbu) + 10}]]
set ::env(QT_QPA_PLATFORM) offscreen
gui::show "global_route -allow_congestion -critical_nets_percentage 0 -congestion_iterations 10 -verbose -congestion_report_file $build/place_congestion.rpt
    gui::dump_heatmap Routing $build/place_congestion.csv
    gui::set_display_controls {Nets/*} visible false
    save_image -width 4000 $build/3_place.png
    gui::set_display_controls {Heat Maps/Routing Congestion} visible true
    save_image -area {$spine_view} -width 2400 $build/3_spine_congestion.png" false

# Sum up the spine's congestion from the heat map
set usage {}
set csv [open $build/place_congestion.csv]
gets $csv
while {[gets $csv line] >= 0} {
    lassign [split $line ,] x0 y0 x1 y1 value
    if {$y0 * $dbu >= $spine_bottom && $y1 * $dbu <= $spine_top} {
        lappend usage $value
    }
}
close $csv
set usage [lsort -real $usage]
set count [llength $usage]
set mean [expr {[tcl::mathop::+ {*}$usage] / $count}]
set high [lindex $usage [expr {int(0.95 * ($count - 1))}]]
puts [format "place: spine routing usage mean %.1f%%, 95th percentile %.1f%%, highest %.1f%% over %d map cells" \
    $mean $high [lindex $usage end] $count]
