# Slice timing ECO on the routed database

source [file dirname [info script]]/../common/load.tcl
source [file dirname [info script]]/../common/checks.tcl
source [file dirname [info script]]/../common/corners.tcl
source $::env(DESIGN_DIR)/layout_settings.tcl

read_db $build/5_route.odb
read_kit_corners
source /opt/signoff/sdc.tcl
set ::clock_tree_built 1
read_sdc_checked $flow_sdc
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]

# Time the routed wires at both corners
foreach corner {SS FF} {
    read_spef -corner $corner $build/5_route.spef
}
report_corner_slacks "eco, routed"

# Note each instance's place and master
set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}

# Rebuild the global routes, which the detailed router needs as guides for every net
# Started on a database read from disk without them, the incremental route left the detailed router with
# broken nets, and it crashed.
foreach {layer adjustment} $route_layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_report_file $build/eco_congestion_full.rpt
puts "check: global routing ended without overflow"

# Repair with the routed parasitics, letting only new and resized cells move
# Cells that stay are locked around legalization and placed again after it.
global_route -start_incremental
set locked {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
repair_design -slew_margin $route_slew_margin -cap_margin $route_cap_margin
repair_timing -setup -setup_margin $setup_margin -repair_tns 100
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $hold_margin
set_dont_use $hold_cells

# Repair slew on the nets that the repairs made
# Those nets are not in the routed parasitics, so the timer took them as bare pins, and a hold cell drove ten
# scan enable buffers 0.3 ps over the slew limit. Estimating every net and reading the routed parasitics again
# leaves estimates on the new nets only.
estimate_parasitics -placement
foreach corner {SS FF} {
    read_spef -corner $corner $build/5_route.spef
}
repair_design -slew_margin $route_slew_margin -cap_margin $route_cap_margin
report_corner_slacks "eco, repaired"
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
foreach inst [$block getInsts] {
    if {![dict exists $before [$inst getName]]} continue
    if {[dict get $before [$inst getName]] ne [list [$inst getLocation] [[$inst getMaster] getName]]} {
        $inst setPlacementStatus PLACED
    } else {
        $inst setPlacementStatus LOCKED
    }
}
detailed_placement
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED"} {
        $inst setPlacementStatus PLACED
    }
}
global_connect
check_placement -verbose
puts "check: every instance is placed legally"

# Take up the wires of every net whose pins were added, moved or resized
# The other nets keep their wires, which the detailed router checks against the new guides.
set touched {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [list [$inst getLocation] [[$inst getMaster] getName]]} continue
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
        dict set touched [$net getName] $net
    }
}

# Take up the wires of the nets that the routing stage's own markers name
# A net that left markers beside a macro after 20 rounds was otherwise kept as it was.
set marked 0
if {[file exists $build/route_drc.rpt]} {
    set file [open $build/route_drc.rpt]
    set report [read $file]
    close $file
    foreach {match name} [regexp -all -inline {net:(\S+)} $report] {
        set net [$block findNet $name]
        if {$net eq "NULL"} {
            set net [$block findNet [string map {\\ {}} $name]]
        }
        if {$net eq "NULL"} {
            puts "eco: net $name of the markers was taken out by the repairs"
            continue
        }
        if {[$net getSigType] in {POWER GROUND} || [dict exists $touched [$net getName]]} continue
        dict set touched [$net getName] $net
        incr marked
    }
}
puts "eco: $marked nets named by the routing stage's markers"
foreach net [dict values $touched] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
puts "eco: [dict size $touched] nets routed again"
global_route -end_incremental -congestion_report_file $build/eco_congestion.rpt
puts "check: global routing of the changes ended without overflow"

# Route the changed nets in detail
detailed_route -output_drc $build/eco_drc.rpt -droute_end_iter 20 -verbose 1
set violations 0
if {[file exists $build/eco_drc.rpt]} {
    set file [open $build/eco_drc.rpt]
    set violations [regexp -all -line {^\s*violation type:} [read $file]]
    close $file
}
puts "eco: $violations violations after detailed routing"

write_db $build/5_1_eco.odb
