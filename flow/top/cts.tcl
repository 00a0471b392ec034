# Top clock tree

source [file dirname [info script]]/../common/load.tcl
source [file dirname [info script]]/../common/checks.tcl
source $::env(DESIGN_DIR)/layout_settings.tcl
source $::env(DESIGN_DIR)/clock_lines.tcl

read_db $build/4_scan.odb
read_kit_timing
read_liberty $::env(SLICE_LIB)
read_sdc_checked $flow_sdc
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]

# Check the placement
check_placement -verbose
puts "check: every instance is placed legally"

# Read how far behind its clock pin the slice clocks its registers
set insertion [slice_insertion $::env(SLICE_LIB) SS]

# Estimate clock wires on the trunk layer
set_wire_rc -clock -layer $clock_wire_layer

# Take the phase ring off the clock net until the tree is built
# The ring drives the gates' enables, so it is clocked with the gates. The tree builder would give it a register
# tree of its own and delay that to the end of the gated lines, a cycle after the gates.
set clock_net [[$block findBTerm clk] getNet]
set ring_clocks {}
foreach iterm [$clock_net getITerms] {
    if {[$iterm isInputSignal] && ![string match ICG* [[[$iterm getInst] getMaster] getName]]} {
        lappend ring_clocks $iterm
        $iterm disconnect
    }
}
puts "cts: [llength $ring_clocks] phase ring clock pins taken off the clock net"

# Take the APB clock mux's phase 0 input off the clock net too
# In test modes the APB registers take phase 0 through this mux and the APB tree. As a sink of the top's tree, the
# input was reached after the tree builder's delay buffers, and the APB registers 1.1 ns after the top's registers
# (shift hold -1.06 ns in run top_t2).
set apb_mux_input [[$block findInst $apb_clock_mux] findITerm B1]
$apb_mux_input disconnect

# Build the tree at the slow corner alone
# The tree builder balances the nine gated lines below clk, and counts each slice from its clock pin by the
# view's max_clock_tree_path.
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers -sink_clustering_enable -dont_use_dummy_load \
    -sink_clustering_size $clock_cluster_size -sink_clustering_max_diameter $clock_cluster_diameter
set_propagated_clock [all_clocks]

# Clock the phase ring from the top gate's own clock net
set gate_clock_net [[[$block findInst $top_clock_gate] findITerm CLK] getNet]
foreach iterm $ring_clocks {
    $iterm connect $gate_clock_net
}
estimate_parasitics -placement
repair_clock_nets -max_wire_length $clock_max_wire

# Give every tied pin a tie cell beside it again
# The tree builder moves the clock gates but not their tie cells. In run top_t8's probe a clock-control gate's test
# enable was tied from 286 um away, which broke the slew limit in top_t6.
foreach {cell pin} [list $tie_low_cell L $tie_high_cell H] {
    set library [get_name [get_property [lindex [get_lib_cells $cell] 0] library]]
    repair_tie_fanout -separation 0 $library/$cell/$pin
}

# Legalize the tree before measuring it
detailed_placement
estimate_parasitics -placement
set lines [report_clock_lines "cts, tree builder" "" $insertion]

# Delay the lines that end early
# A slice's line takes its buffers at its clock pin, and the top's line at its gate's output, so that the gates'
# enables keep their timing. Each round adds as many buffers as the lag holds at the expected delay of one.
set dbu [$block getDbUnitsPerMicron]
set added {}
for {set round 0} {$round < $clock_delay_rounds} {incr round} {
    set ends [dict map {name line} $lines {dict get $line registers}]
    set latest [tcl::mathfunc::max {*}[dict values $ends]]
    set early [dict filter $ends script {name end} {expr {$end < $latest - $clock_balance_tolerance}}]
    if {![dict size $early]} break
    dict for {name end} $early {
        set count [expr {max(1, int(($latest - $end) / $clock_delay_step))}]
        for {set i 0} {$i < $count} {incr i} {
            if {$name eq "top"} {
                set net [[[$block findInst $top_clock_gate] findITerm GCLK] getNet]
                set loads [list -net [$net getName]]
            } else {
                set net [[[$block findInst $name] findITerm clk] getNet]
                set loads [list -load_pins [get_pins $name/clk]]
            }
            lassign [[[$net getFirstOutput] getInst] getLocation] x y
            # Name the buffer and its net apart, because a Verilog netlist can't hold a cell and a net of one name
            set label clock_delay_${name}_[expr {[dict exists $added $name] ? [dict get $added $name] : 0}]
            insert_buffer {*}$loads -buffer_cell $clock_delay_buffer -buffer_name $label -net_name ${label}_net \
                -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
            dict incr added $name
        }
    }
    detailed_placement
    estimate_parasitics -placement
    set lines [clock_lines "" $insertion]
}
dict for {name count} $added {
    puts "cts: $count $clock_delay_buffer added to the line of $name"
}
if {![dict size $added]} {
    puts "cts: no line needed a delay buffer"
}

# Hang the APB clock mux's phase 0 input on the root of the top's register tree, through a chain of delay buffers
# The chain starts beside the root's driver and steps towards the mux, because a bare wire to the mux slowed the
# whole register tree by 230 ps. Its length lets the APB registers meet the top's registers in test modes. The SDC
# passes only pclk through the mux, so the mux and the APB tree are measured on that clock.
set top_root [[[$block findInst $top_clock_gate] findITerm GCLK] getNet]
set first_delay [$block findInst clock_delay_top_0]
if {$first_delay ne "NULL"} {
    set top_root [[$first_delay findITerm Y] getNet]
}
set root_driver [[$top_root getFirstOutput] getInst]
set top_registers [dict get [clock_lines "" $insertion] top registers]
set root_arrival [pin_arrival [get_pins [$root_driver getName]/[[[$top_root getFirstOutput] getMTerm] getName]] ""]
set apb_registers [dict values [dict get [::clock_arrival::latencies] apb_clk]]
set apb_registers [sta::time_sta_ui [expr {[tcl::mathop::+ {*}[lmap corners $apb_registers {lindex [dict values $corners] 0}]] \
    / [llength $apb_registers]}]]
set behind_input [expr {$apb_registers - [pin_arrival [get_pins $apb_clock_mux/A1] "" apb_clk]}]
set target [expr {$top_registers - $behind_input}]
puts [format "cts: top register tree's root at %.1f ps, its registers at %.1f ps, the APB registers %.1f ps behind the mux" \
    $root_arrival $top_registers $behind_input]
$apb_mux_input connect $top_root
estimate_parasitics -placement

# Lay four fifths of the expected chain along the way, then add one buffer at a time beside the mux
# A buffer in the chain gave 29.5 ps instead of the 25 ps expected, which left the APB registers 50 ps late.
set expected [expr {max(1, int(($target - $root_arrival) / $clock_delay_step))}]
set first [expr {max(1, int(0.8 * $expected))}]
lassign [$root_driver getLocation] root_x root_y
lassign [[$block findInst $apb_clock_mux] getLocation] mux_x mux_y
set count 0
while {$count < 2 * $expected} {
    set fraction [expr {min(1.0, $count / double($expected))}]
    set x [expr {($root_x + ($mux_x - $root_x) * $fraction) / $dbu}]
    set y [expr {($root_y + ($mux_y - $root_y) * $fraction) / $dbu}]
    insert_buffer -load_pins [get_pins $apb_clock_mux/B1] -buffer_cell $clock_delay_buffer -buffer_name clock_delay_apb_$count \
        -net_name clock_delay_apb_${count}_net -location [list $x $y]
    incr count
    if {$count < $first} continue
    estimate_parasitics -placement
    sta::worst_slack_cmd max
    set arrival [pin_arrival [get_pins $apb_clock_mux/B1] ""]
    if {$arrival + $clock_delay_step / 2.0 >= $target} break
}
detailed_placement
estimate_parasitics -placement
sta::worst_slack_cmd max
puts [format "cts: %d %s added ahead of the APB mux, its input now reached at %.1f ps, the APB registers at about %.1f ps" \
    $count $clock_delay_buffer [pin_arrival [get_pins $apb_clock_mux/B1] ""] \
    [expr {[pin_arrival [get_pins $apb_clock_mux/B1] ""] + $behind_input}]]

# Report the tree
estimate_parasitics -placement
set ::clock_tree_built 1
read_sdc_checked $flow_sdc
report_clock_lines "cts" "" $insertion
set ring [lmap iterm $ring_clocks {pin_arrival [get_pins [[$iterm getInst] getName]/CLK] ""}]
puts [format "cts: phase ring reached at %.1f to %.1f ps, the gates at %.1f ps" [tcl::mathfunc::min {*}$ring] \
    [tcl::mathfunc::max {*}$ring] [pin_arrival [get_pins $top_clock_gate/CLK] ""]]
report_clock_skew
report_clock_skew -include_internal_latency
report_worst_slack -max
report_worst_slack -min

write_db $build/4_1_cts.odb
