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
puts "eco route: global routing done, any overflow in the router's Total line above"

# Read the nets to route again
# They are the nets whose pins the ECO added, moved or resized, and the nets of every pin that stopped an earlier
# try with DRT-1231. Such a pin lies on a net that the ECO never touched, but its kept wire meets the pin away from
# every access point that this session's router finds (run top_t4).
proc read_lines {path} {
    if {![file exists $path]} {
        return {}
    }
    set file [open $path]
    set lines [split [string trim [read $file]] "\n"]
    close $file
    return [lsearch -all -inline -not -exact $lines {}]
}
set nets {}
foreach name [read_lines $build/eco_nets.txt] {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        fail "eco route: no net $name of the ECO's list"
    }
    dict set nets $name $net
}
set stopped 0
foreach pin [read_lines $build/eco_route_stops.txt] {
    if {![regexp {^(.*)/([^/]+)$} [string trim $pin] -> inst_name pin_name]} {
        fail "eco route: no instance in the stopping pin $pin"
    }
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} {
        set inst [$block findInst [string map {\\ {}} $inst_name]]
    }
    if {$inst eq "NULL"} {
        fail "eco route: no instance $inst_name of a stopping pin"
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
        dict set nets [$net getName] $net
    }
    incr stopped
}

# Take up every signal wire after four stops
# Each try has stopped on a new pin in top_t9, untouched by the ECO, once the router's repair rounds reached it.
# The last try routes every signal net again from the global routing's guides, as the first routing did.
if {$stopped >= 4} {
    foreach net [$block getNets] {
        if {[$net getSigType] eq "SIGNAL"} {
            dict set nets [$net getName] $net
        }
    }
    puts "eco route: every signal net to route after $stopped stopping pins"
}

# Take up kept wires that meet their own pins on a gcell edge
# The router cuts kept wires at its workers' edges, which lie on gcell edges. A later worker with an edge on
# that line takes the pin in by the cut end, and stops with DRT-1231 when none of the pin's access points lies
# inside it, as both stopping pins of run top_t13 did.
set grid [$block getGCellGrid]
foreach x [lrange [$grid getGridX] 1 end] {
    set edge_x($x) 1
}
foreach y [lrange [$grid getGridY] 1 end] {
    set edge_y($y) 1
}
set path_codes [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT]
set decoder [odb::dbWireDecoder]
set edge_pins 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [dict exists $nets [$net getName]]} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue

    # List the wire's cut ends and vias on a gcell edge
    set ends {}
    $decoder begin $wire
    while {[set code [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
        if {$code in $path_codes} {
            set layer [$decoder getLayer]
        } elseif {$code == $odb::dbWireDecoder_POINT} {
            lassign [$decoder getPoint] x y
        } elseif {$code == $odb::dbWireDecoder_POINT_EXT} {
            lassign [$decoder getPoint_ext] x y extension
            if {$extension == 0 && ([info exists edge_x($x)] || [info exists edge_y($y)])} {
                lappend ends [list $x $y [$layer getName]]
            }
        } elseif {$code == $odb::dbWireDecoder_TECH_VIA || $code == $odb::dbWireDecoder_VIA} {
            if {$code == $odb::dbWireDecoder_TECH_VIA} {
                set via [$decoder getTechVia]
            } else {
                set via [$decoder getVia]
            }
            set bottom [$via getBottomLayer]
            set top [$via getTopLayer]
            if {[info exists edge_x($x)] || [info exists edge_y($y)]} {
                lappend ends [list $x $y [$bottom getName]] [list $x $y [$top getName]]
            }
            set layer [expr {[$layer getName] eq [$bottom getName] ? $top : $bottom}]
        }
    }
    if {$ends eq {}} continue

    # Match those ends with the net's pin shapes
    foreach iterm [$net getITerms] {
        set met 0
        foreach geometry [$iterm getGeometries] {
            lassign $geometry shape_layer box
            foreach end $ends {
                lassign $end x y layer_name
                if {$layer_name eq [$shape_layer getName] && $x >= [$box xMin] && $x <= [$box xMax]
                    && $y >= [$box yMin] && $y <= [$box yMax]} {
                    set met 1
                }
            }
        }
        if {$met} {
            puts "eco route: kept wire meets [[$iterm getInst] getName]/[[$iterm getMTerm] getName] on a gcell edge"
            dict set nets [$net getName] $net
            incr edge_pins
        }
    }
}

# Take up those nets' wires
set taken 0
dict for {name net} $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr taken
    }
}
puts "eco route: wires of $taken nets taken up, [dict size $nets] nets to route, $stopped stopping pins,"
puts "eco route: $edge_pins pins met on a gcell edge"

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
