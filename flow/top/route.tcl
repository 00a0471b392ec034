# Top detailed routing

source [file dirname [info script]]/../common/load.tcl
source $::env(DESIGN_DIR)/layout_settings.tcl

# Route in detail on the global routes that the database keeps as guides
set route_iterations 20
read_db $build/5_1_grt.odb
set_routing_layers -signal $signal_layers -clock $clock_layers

# Route in detail
detailed_route -output_drc $build/route_drc.rpt -droute_end_iter $route_iterations -verbose 1
set violations 0
if {[file exists $build/route_drc.rpt]} {
    set file [open $build/route_drc.rpt]
    set violations [regexp -all -line {^\s*violation type:} [read $file]]
    close $file
}
puts "route: $violations violations after detailed routing"
check_antennas -report_file $build/route_antennas_detailed.rpt

write_db $build/5_route.odb
