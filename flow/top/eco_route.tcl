# Top routing of the ECO's changes

source [file dirname [info script]]/../common/load.tcl
source $::env(DESIGN_DIR)/layout_settings.tcl
source $::env(DESIGN_DIR)/eco_steps.tcl

read_db $build/5_1_shift.odb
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

# Take up the wires of every net whose pins were added, moved or resized since routing
# The other nets keep their wires, which the detailed router checks against the new guides.
set routed [dict create]
set file [open $build/eco_routed_cells.txt]
while {[gets $file line] >= 0} {
    dict set routed [lindex $line 0] [lrange $line 1 end]
}
close $file
set touched [dict create]
foreach inst [$block getInsts] {
    if {[unchanged $routed $inst]} continue
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
        dict set touched [$net getName] $net
    }
}
foreach net [dict values $touched] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
puts "eco route: [dict size $touched] nets routed again"

# Free the pins that stopped earlier attempts
# The router can stop with DRT-1231 on a pin of an untouched net that has no access point beside the new wiring.
# The make recipe notes each such pin from the log and starts this stage again, and then every net of that
# pin's instance loses its wires too.
set known_pins $build/eco_route_pins.txt
set pins {}
if {[file exists $known_pins]} {
    set file [open $known_pins]
    set pins [split [string trim [read $file]] \n]
    close $file
}
foreach name $pins {
    set inst [$block findInst [string range $name 0 [expr {[string last / $name] - 1}]]]
    if {$inst eq "NULL"} {
        fail "eco route: no instance for pin $name"
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
}
puts "eco route: nets of [llength $pins] pins that had no access point routed again"

# Route the changed nets in detail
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
