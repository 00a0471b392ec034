# Top routing of the ECO's changes

source [file dirname [info script]]/../common/load.tcl
source $::env(DESIGN_DIR)/layout_settings.tcl

read_db $build/5_1_test.odb
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]

# Route every net globally, which the detailed router needs as guides
# Started on a database read from disk without them, an incremental route left the slice's detailed router with
# broken nets, and it crashed.
foreach {layer adjustment} $route_layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -allow_congestion -congestion_iterations 30 -congestion_report_file $build/eco_congestion.rpt
puts "eco route: global routing done, overflow in [file tail $build/eco_congestion.rpt] if any"

# Take up every signal and clock wire
# Wires kept from the routed database can touch a pin away from every access point that this session's router
# finds, and the router then stops with DRT-1231 on a net that the ECO never touched (run top_t4, three times).
# Routing every net again from the new global routes leaves no such wire.
set taken 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr taken
    }
}
puts "eco route: wires of $taken nets taken up"

# Route in detail
detailed_route -output_drc $build/eco_drc.rpt -droute_end_iter $route_iterations -verbose 1
set violations 0
if {[file exists $build/eco_drc.rpt]} {
    set file [open $build/eco_drc.rpt]
    set violations [regexp -all -line {^\s*violation type:} [read $file]]
    close $file
}
puts "eco route: $violations violations after detailed routing"
check_antennas -report_file $build/eco_antennas.rpt

write_db $build/5_1_eco.odb
