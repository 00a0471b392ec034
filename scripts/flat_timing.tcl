# Flat timing across the hierarchy

source [file dirname [info script]]/../flow/common/platform.tcl

proc setting {name {default ""}} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

proc fail {message} {
    puts "flat_timing: FAIL $message"
    exit 1
}

# Run a command and fail on any warning or error that it prints
proc quietly {what command {allowed {}}} {
    sta::redirect_string_begin
    set failed [catch {uplevel 1 $command} message]
    set text [sta::redirect_string_end]
    if {$failed} {
        fail "$what: $message"
    }
    set bad {}
    foreach line [split $text \n] {
        if {![regexp {^(Warning|Error)} $line]} continue
        if {$allowed ne "" && [regexp $allowed $line]} continue
        lappend bad $line
    }
    if {[llength $bad]} {
        fail "$what:\n[join [lrange $bad 0 9] \n]"
    }
}

# Name the slice copy that holds a pin, or the design itself
proc owner {name} {
    if {[regexp {^(u_slice\d+)/} $name -> slice]} {
        return $slice
    }
    return $::design
}

proc picoseconds {seconds} {
    return [format %.1f [sta::time_sta_ui $seconds]]
}

# Run settings from the environment
set design [setting FLAT_DESIGN nhr_top]
set mode [setting FLAT_MODE func]
set corner [setting FLAT_CORNER SS]
set out [setting FLAT_OUT build/flat_timing]
set slice_netlist [setting SLICE_NETLIST build/nhr_slice/final.v]
set slice_spef [setting SLICE_SPEF build/nhr_slice/final.spef]
set top_netlist [setting TOP_NETLIST build/nhr_top/final.v]
set top_spef [setting TOP_SPEF build/nhr_top/final.spef]

# Check the run and its files
if {$design ni {nhr_top nhr_slice} || $mode ni {func shift capture} || $corner ni {SS FF}} {
    fail "no such run: $design, mode $mode, corner $corner"
}
set files [list $slice_netlist $slice_spef constraints/$design/$mode.sdc]
if {$design eq "nhr_top"} {
    lappend files $top_netlist $top_spef
}
foreach path $files {
    if {![file readable $path]} {
        fail "cannot read $path"
    }
}
file mkdir $out
set report $out/$design.$mode.$corner.rpt
puts "flat_timing: $design, $mode mode, $corner corner"

# Read the kit's and the memories' Liberty of this corner
# The memories have a typical view only, which serves every corner. The kit's Liberty warning that the platform
# silences (STA-1212) is silenced here too.
suppress_msg 1212
foreach lib [concat [kit_liberty $corner] $macro_libs] {
    quietly "reading $lib" {read_liberty $lib}
}

# Link both netlists
# Taps, fill and decap have no Liberty and stand as empty boxes. Any other missing cell is a failed link.
puts "flat_timing: reading $slice_netlist"
quietly "reading $slice_netlist" {read_verilog $slice_netlist}
if {$design eq "nhr_top"} {
    puts "flat_timing: reading $top_netlist"
    quietly "reading $top_netlist" {read_verilog $top_netlist}
}
quietly "linking $design" {link_design $design} {module (TAPCELL|FILLER|DECAP)\w* not found}

# Read the top's parasitics, then each slice copy's
# In the other order the timer leaves every net that crosses a slice's edge partly annotated, without the slice's part.
set slices {}
if {$design eq "nhr_top"} {
    set slices [lsort -dictionary [lmap cell [get_cells -filter "ref_name == nhr_slice" *] {get_full_name $cell}]]
    if {[llength $slices] != 8} {
        fail "[llength $slices] instances of nhr_slice in $top_netlist, 8 expected"
    }
    puts "flat_timing: reading $top_spef"
    quietly "reading $top_spef" {read_spef $top_spef}
    foreach slice $slices {
        puts "flat_timing: reading $slice_spef for $slice"
        quietly "reading $slice_spef for $slice" {read_spef -path $slice $slice_spef}
    }
} else {
    puts "flat_timing: reading $slice_spef"
    quietly "reading $slice_spef" {read_spef $slice_spef}
}

# Fail on a loaded net left without parasitics
# Memory outputs that nothing reads drive nets with no wire, which the extraction leaves out.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]
    || ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
    fail "no parasitic annotation report:\n$annotation"
}
set missing {}
set unloaded 0
foreach line [lrange [split $annotation \n] 1 end] {
    set name [string trim $line]
    if {$name eq "" || [string match Found* $name]} continue
    set pin [get_pins -quiet $name]
    set net [expr {$pin eq "" ? [get_nets -quiet $name] : [get_nets -quiet -of_objects $pin]}]
    if {$net eq "" || ![llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
        && ![llength [get_ports -quiet -of_objects $net -filter "direction == output"]]} {
        incr unloaded
        continue
    }
    lappend missing $name
}
if {[llength $missing] || $partial} {
    fail "[llength $missing] loaded drivers without parasitics and $partial partly annotated: [lrange $missing 0 9]"
}
puts "flat_timing: every loaded driver has parasitics ($unloaded drive nothing)"

# Read the mode's constraints as sign-off does, with the tree built
# Port budgets then count from the mean arrival over every register, the slices' included, where the top's own
# sign-off counts the top's registers alone. The two agree while the slices' clocks are balanced with the top's.
set ::clock_tree_built 1
set sdc constraints/$design/$mode.sdc
puts "flat_timing: reading $sdc"
quietly "reading $sdc" {read_sdc $sdc}
set_propagated_clock [all_clocks]

# Let the clock through every clock gate that case analysis holds open
# OpenSTA passes no rising edge through the kit's clock gate while its enable is held at 1, and would leave every
# register behind it untimed. Such a gate's enables become don't-cares, so it is timed as the open gate it is, and
# the timer's notes that the constraint differs from the propagated value are left out.
set enables {}
set held 0
foreach cell [get_cells -hierarchical -filter "ref_name =~ ICG*" *] {
    set name [get_full_name $cell]
    set pins [get_pins [list $name/ENA $name/SE]]
    if {"1" in [lmap pin $pins {sta::pin_sim_logic_value $pin}]} {
        lappend enables {*}$pins
        incr held
    }
}
suppress_msg 1521
if {$held} {
    set_logic_dc $enables
}
puts "flat_timing: $held clock gates held open by case analysis"

# Read the constraints again, now that the clock passes the open gates
# On the first reading the port budgets counted from the mean over the phase ring's flops alone, the only
# registers ahead of the gates, 700 ps before the rest (top_t3).
if {$held} {
    puts "flat_timing: reading $sdc again"
    quietly "reading $sdc" {read_sdc $sdc}
    set_propagated_clock [all_clocks]
}

# Derate the memories inside the slices as the slice's constraints do
# The top's constraints name no memory, because none stands at the top.
if {$design eq "nhr_top"} {
    set derates {}
    set file [open constraints/nhr_slice/$mode.sdc]
    foreach line [split [read $file] \n] {
        if {[regexp {^\s*set_timing_derate .*fakeram} $line]} {
            lappend derates $line
        }
    }
    close $file
    if {[llength $derates] != 2} {
        fail "constraints/nhr_slice/$mode.sdc gives [llength $derates] memory derates, 2 expected"
    }
    foreach line $derates {
        quietly "memory derate" $line
    }
}

# Apply a bad input from tests/cases
set case [setting FLAT_CASE]
if {$case ne ""} {
    puts "flat_timing: case $case"
    source $case
}

# Worst slack and total negative slack
# A slack of more than a microsecond is the timer's infinity, left where no path is timed.
set setup [sta::worst_slack_cmd max]
set hold [sta::worst_slack_cmd min]
if {$setup > 1e-6 || $hold > 1e-6} {
    fail "no timed path in $mode mode"
}
set setup_total [sta::total_negative_slack_cmd max]
set hold_total [sta::total_negative_slack_cmd min]
set summary [format "%s %s %s: setup WNS %s ps, TNS %s ps; hold WNS %s ps, TNS %s ps" $design $mode $corner \
    [picoseconds $setup] [picoseconds $setup_total] [picoseconds $hold] [picoseconds $hold_total]]
puts "flat_timing: $summary"

# Find the worst paths across a slice boundary
# At the top they pass a slice's pins; on the slice alone they start or end at its ports.
# Each search frees the paths of the one before, so every path is described before the next search.
set count 10
if {$design eq "nhr_top"} {
    set pins [lsearch -all -inline -not -glob [lmap pin [get_pins u_slice*/*] {get_full_name $pin}] */clk]
    set crossings [list [list -through $pins]]
} else {
    set crossings [list [list -from [all_inputs -no_clocks]] [list -to [all_outputs]]]
}

proc describe {end} {
    set path [$end path]
    set from [get_full_name [[$path start_path] pin]]
    set to [get_full_name [$end pin]]
    set owners {}
    foreach pin [lreverse [$path pins]] {
        set name [owner [get_full_name $pin]]
        if {$name ni $owners} {
            lappend owners $name
        }
    }
    return [format "%8s ps  %s -> %s (%s)" [picoseconds [$end slack]] $from $to [join $owners " to "]]
}

set lines [list $summary ""]
foreach side {max min} check {setup hold} {
    set found {}
    foreach crossing $crossings {
        foreach end [find_timing_paths -path_delay $side -group_path_count $count -endpoint_path_count 1 {*}$crossing] {
            lappend found [list [$end slack] [describe $end]]
        }
    }
    set found [lrange [lsort -real -index 0 $found] 0 [expr {$count - 1}]]
    lappend lines "Worst $check paths across a slice boundary"
    if {![llength $found]} {
        fail "no $check path across a slice boundary"
    }
    foreach item $found {
        lappend lines "  [lindex $item 1]"
    }
    lappend lines ""
    puts "flat_timing: worst $check path across a slice boundary: [string trim [lindex $found 0 1]]"
}

# Compare the clock arrival at the top's flops with each slice's
# Memories are left out, since their clocks are placed early on purpose.
if {$mode eq "func"} {
    set clock [lindex [get_clocks core_clk] 0]
    set arrivals {}
    foreach pin [all_registers -edge_triggered -clock_pins] {
        if {[string match fakeram* [[[$pin instance] cell] name]]} continue
        if {$clock ni [get_property $pin clocks]} continue
        set middle [expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2}]
        dict lappend arrivals [owner [get_full_name $pin]] $middle
    }
    lappend lines "Clock arrival at the flops on core_clk, midway between early and late" \
        [format "  %-10s %6s %8s %8s %8s %12s" group flops "min ps" "mean ps" "max ps" "from $design"]
    set reference ""
    foreach group [concat $design $slices] {
        if {![dict exists $arrivals $group]} {
            fail "no flop of $group on core_clk"
        }
        set values [dict get $arrivals $group]
        set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
        if {$reference eq ""} {
            set reference $mean
        }
        set row [format "  %-10s %6d %8.1f %8.1f %8.1f %+12.1f" $group [llength $values] [tcl::mathfunc::min {*}$values] \
            $mean [tcl::mathfunc::max {*}$values] [expr {$mean - $reference}]]
        lappend lines $row
        puts "flat_timing: clock arrival$row"
    }
    lappend lines ""
}

# Keep the full paths
set file [open $report w]
puts $file [join $lines \n]
close $file
sta::redirect_file_append_begin $report
foreach side {max min} {
    report_checks -path_delay $side -format full_clock_expanded -fields {slew cap input_pin} -digits 1 \
        -group_path_count 5 -endpoint_path_count 1
}
sta::redirect_file_end
puts "flat_timing: paths in $report"

# Judge the slack
if {$setup < 0 || $hold < 0} {
    fail "negative slack in $design, $mode mode, $corner corner"
}
puts "flat_timing: PASS $summary"
