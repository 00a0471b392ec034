# Top power grid

source [file dirname [info script]]/../common/load.tcl

read_db $build/2_floorplan.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Connect supply pins
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name Core -power VDD -ground VSS

# Build rails and straps up to the bump layer
define_pdn_grid -name core -voltage_domains Core -pins $supply_pin_layer
foreach layer $rail_layers {
    add_pdn_stripe -grid core -layer $layer -width $rail_width -followpins
}
foreach layer $strap_layers width $strap_widths spacing $strap_spacings pitch $strap_pitches offset $strap_offsets {
    add_pdn_stripe -grid core -layer $layer -width $width -spacing $spacing -pitch $pitch -offset $offset
}

# Stack the vias
# The cut pitches between M6 and M7 and between M8 and M9 keep pdngen's via arrays within the deck's cut spacing.
add_pdn_connect -grid core -layers $rail_layers
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Drop M7 onto the slices' pins
define_pdn_grid -name slices -voltage_domains Core -macro -cells $slice_master
add_pdn_connect -grid slices -layers [list $slice_power_layer M7] -cut_pitch {0.34 0.08}

pdngen

# Check both nets
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net -error_file $build/pdn_$net.rpt} message]} {
        fail "power grid $net: $message"
    }
}

# Find the centre line of every M9 strap of each net
set straps {VDD {} VSS {}}
foreach net {VDD VSS} {
    foreach swire [[$block findNet $net] getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [[$box getTechLayer] getName] ne $supply_pin_layer} continue
            dict lappend straps $net [expr {([$box xMin] + [$box xMax]) / 2}]
        }
    }
    dict set straps $net [lsort -unique -integer [dict get $straps $net]]
}

# Set the bumps on a square grid of the bump pitch, the two rails in a checkerboard
# Every bump is then a pitch or more from every other, and each rail's own bumps stand on a diagonal grid.
# A bump's pad spans several straps of its rail, so the bump stays on its grid point.
set step [expr {round($bump_pitch * $dbu)}]
set pad [expr {round($bump_pad * $dbu)}]
set die [$block getDieArea]
set columns [expr {([$die dx] - $pad) / $step + 1}]
set rows [expr {([$die dy] - $pad) / $step + 1}]
set first_column [expr {[$die xMin] + ([$die dx] - ($columns - 1) * $step) / 2}]
set first_row [expr {[$die yMin] + ([$die dy] - ($rows - 1) * $step) / 2}]
set bumps {VDD {} VSS {}}
for {set k 0} {$k < $columns} {incr k} {
    set column [expr {$first_column + $k * $step}]
    for {set j 0} {$j < $rows} {incr j} {
        set net [expr {($k + $j) % 2 ? "VSS" : "VDD"}]
        set nearest [lindex [dict get $straps $net] 0]
        foreach strap [dict get $straps $net] {
            if {abs($strap - $column) < abs($nearest - $column)} {
                set nearest $strap
            }
        }
        if {abs($nearest - $column) > $pad / 2} {
            fail "bump at column $k, row $j has no $net strap beneath its pad"
        }
        dict lappend bumps $net [format {["%s", %.3f, %.3f]} $supply_pin_layer \
            [expr {double($column) / $dbu}] [expr {double($first_row + $j * $step) / $dbu}]]
    }
}

# Write the bumps as sign-off's power sources
set sources [open $build/bumps.toml w]
puts $sources "# Bumps of nhr_top on the $supply_pin_layer straps, $bump_pitch um apart, the two rails in a checkerboard"
puts $sources "\[power\]"
foreach net {VDD VSS} {
    puts $sources "sources.$net = \[\n    [join [dict get $bumps $net] ",\n    "],\n\]"
    puts "pdn: [llength [dict get $bumps $net]] $net bumps"
}
close $sources

write_db $build/2_pdn.odb
