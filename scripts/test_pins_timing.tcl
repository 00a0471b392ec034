# Timing of scan_en and test_mode

source [file dirname [info script]]/../flow/common/load.tcl
source [file dirname [info script]]/../flow/common/checks.tcl

proc fail {message} {
    puts "test_pins_timing: FAIL $message"
    exit 1
}

proc setting {name {default ""}} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

proc picoseconds {seconds} {
    return [sta::time_sta_ui $seconds]
}

# Run settings from the environment
set database [setting TEST_PINS_DB $build/final.odb]
set spef [setting TEST_PINS_SPEF $build/final.spef]
if {[info exists ::env(TEST_PINS_SPEF)] && $::env(TEST_PINS_SPEF) eq ""} {
    set spef ""
}
set mode [setting TEST_PINS_MODE capture]
set corner [setting TEST_PINS_CORNER SS]
set budget_ps [setting TEST_PINS_BUDGET_PS]
set block_lib [setting TEST_PINS_BLOCK_LIB]
set out [setting TEST_PINS_OUT $build/test_pins]
set mode_sdc constraints/$design/$mode.sdc
if {$mode ni {shift capture} || $budget_ps eq ""} {
    fail "no such run: mode '$mode', budget '$budget_ps' ps"
}
foreach path [concat $database $mode_sdc $spef $block_lib] {
    if {![file readable $path]} {
        fail "cannot read $path"
    }
}
file mkdir $out
set report $out/$design.$mode.$corner.rpt
puts "test_pins_timing: $design, $mode mode, $corner corner, budget $budget_ps ps"

# Read the database, one corner's timing and the extracted parasitics, or estimate them before routing
read_db $database
read_kit_timing $corner
if {$block_lib ne ""} {
    read_liberty $block_lib
}
if {$spef ne ""} {
    read_spef $spef
} else {
    estimate_parasitics -placement
    puts "test_pins_timing: parasitics estimated from the placement"
}

# Read the mode's constraints without the case analysis on the test pins
# test_mode takes scan_en's input delay where the mode gives it none, since the tester changes both pins the same
# way, while clk is held low.
set file [open $mode_sdc]
set text [read $file]
close $file
set held [regexp -all -line {^\s*set_case_analysis\s+\S+\s+\[get_ports\s+\{?(scan_en|test_mode)\}?\]\s*$} $text]
set text [regsub -all -line {^\s*set_case_analysis\s+\S+\s+\[get_ports\s+\{?(scan_en|test_mode)\}?\]\s*$} $text \
    "# case analysis on a test pin left out"]
set pins {}
foreach name {scan_en test_mode} {
    if {[llength [get_ports -quiet $name]]} {
        lappend pins $name
    }
}
if {"scan_en" ni $pins} {
    fail "$design has no scan_en port"
}
if {"test_mode" in $pins && ![regexp {set_input_delay[^\n]*\mtest_mode\M} $text]} {
    set text [regsub -all -line {^(\s*set_input_delay\s.*\mscan_en)\M} $text {\1 test_mode}]
}
if {$held != [llength $pins]} {
    fail "$mode_sdc holds [llength $pins] test pins by $held case analysis lines, one each expected"
}
set timed_sdc $out/$design.$mode.sdc
set file [open $timed_sdc w]
puts $file "# $mode_sdc without the case analysis on [join $pins { and }]"
puts -nonewline $file $text
close $file
set ::clock_tree_built 1
read_sdc_checked $timed_sdc
puts "test_pins_timing: $timed_sdc read, [join $pins { and }] free"

# Time each cell where a test pin selects a clock against that clock
# The tester changes the select while clk is low, so it must settle at the cell before the clock's next rising edge.
# The checks go in before the first timing update, because a data check added later ends no path that the timer finds.
set selects {}
foreach name $pins {
    set reached [get_fanout -from [get_ports $name] -flat -trace_arcs all]
    foreach pin $reached {
        if {[get_property $pin is_port] || [get_property $pin direction] ne "input" || [sta::is_clock $pin]} continue
        set inst [$pin instance]
        if {[string match ICG* [get_property $inst ref_name]]} continue
        set clocked_output 0
        set clock_inputs {}
        foreach other [get_pins -of_objects $inst] {
            if {![sta::is_clock $other]} continue
            if {[get_property $other direction] eq "output"} {
                set clocked_output 1
            } else {
                lappend clock_inputs $other
            }
        }
        if {!$clocked_output} continue
        foreach clock_pin $clock_inputs {
            set_data_check -rise_from $clock_pin -to $pin -setup 0
            lappend selects "[get_full_name $pin] against [get_property $clock_pin lib_pin_name]"
        }
    }
}
puts "test_pins_timing: [llength $selects] clock selects timed against their clocks[expr {[llength $selects] ? ": [join $selects {, }]" : ""}]"

# Apply a bad input from tests/cases
set case [setting TEST_PINS_CASE]
if {$case ne ""} {
    puts "test_pins_timing: case $case"
    source $case
}

# Name the kind of pin that a path ends on
proc pin_kind {pin data_check} {
    set cell [get_property [$pin instance] ref_name]
    set port [get_property $pin lib_pin_name]
    if {$data_check} {
        return "clock select"
    } elseif {[string match ICG* $cell]} {
        return [expr {$port eq "SE" ? "clock gate test enable" : "clock gate enable"}]
    } elseif {[string match SDF* $cell] && $port eq "SE"} {
        return "scan enable"
    } elseif {[string match *_ASAP7_* $cell]} {
        return "register $port"
    }
    return "$cell $port"
}

# Time every endpoint that each pin reaches
# The time that clk must stay low after a change is the data's delay from the pin, plus the endpoint's setup and the
# clock uncertainty, less the capture clock's delay from clk to the endpoint. It is the same whichever clock edge
# the timer pairs with the change, so each endpoint is counted as if the first edge after the change captured it.
# Capture mode opens every phase gate, so there it does. In shift mode a later phase takes a later pulse.
set lines {}
set worst_ps -1e9
set worst_text ""
foreach name $pins {
    set port [get_ports $name]
    set reached [get_fanout -from $port -flat -endpoints_only -trace_arcs all]
    set ends [find_timing_paths -from $port -path_delay max -group_path_count 10000000 -endpoint_path_count 1 \
        -unique_paths_to_endpoint]
    if {![llength $ends]} {
        fail "no path timed from $name in $mode mode, where it reaches [llength $reached] endpoints"
    }
    set timed {}
    set counts {}
    set worsts {}
    set pin_worst -1e9
    foreach end $ends {
        set path [$end path]
        set change [picoseconds [[$path start_path] arrival]]
        set arrival [picoseconds [$end data_arrival_time]]
        set required [picoseconds [$end data_required_time]]
        set clock_path [$end target_clk_path]
        set edge [$end target_clk_edge]
        if {$clock_path eq "NULL" || $edge eq "NULL"} {
            fail "[get_full_name [$end pin]] is timed against no clock"
        }
        set capture [picoseconds [$clock_path arrival]]
        set edge_ps [picoseconds [$edge time]]
        set period [picoseconds [[$edge clock] period]]

        # Take out the cycles between the launching and the capturing edge
        # What is left of the required time is the setup time, the uncertainty and the reconvergence credit.
        set setup [picoseconds [$end margin]]
        set offset [expr {$required - $capture}]
        set cycles [expr {round(($offset + $setup) / $period)}]
        set margin [expr {$cycles * $period - $offset}]
        if {abs($margin - $setup) > $period / 4} {
            fail [format "%s: %.1f ps between the clock's arrival and the required time is no whole number of periods" \
                [get_full_name [$end pin]] [expr {$offset + $setup}]]
        }
        set latency [expr {$capture - $edge_ps}]
        set low_ps [expr {$arrival - $change + $margin - $latency}]

        set pin [$end pin]
        set kind [pin_kind $pin [$end is_data_check]]
        dict incr counts $kind
        set key [get_full_name $pin]
        dict set timed $key 1
        if {![dict exists $worsts $kind] || $low_ps > [dict get $worsts $kind]} {
            dict set worsts $kind $low_ps
        }
        if {$low_ps > $pin_worst} {
            set pin_worst $low_ps
            set pin_end $key
            set pin_parts [list [expr {$arrival - $change}] $margin $latency]
        }
    }

    # Fail on an endpoint that the pin reaches and that no path times
    set untimed {}
    foreach pin $reached {
        if {![dict exists $timed [get_full_name $pin]]} {
            lappend untimed [get_full_name $pin]
        }
    }
    if {[llength $untimed]} {
        fail "$name reaches [llength $untimed] endpoints that no path times in $mode mode: [lrange $untimed 0 4]"
    }

    lassign $pin_parts delay margin latency
    set text [format "%s: %d endpoints, clk low for %.1f ps after a change, at %s (delay %.1f ps, setup and uncertainty %.1f ps, capture clock %.1f ps)" \
        $name [llength $ends] $pin_worst $pin_end $delay $margin $latency]
    puts "test_pins_timing: $text"
    lappend lines $text
    foreach {kind count} $counts {
        set row [format "  %-24s %6d endpoints, %8.1f ps" $kind $count [dict get $worsts $kind]]
        puts "test_pins_timing: $name $row"
        lappend lines $row
    }
    if {$pin_worst > $worst_ps} {
        set worst_ps $pin_worst
        set worst_text "$name to $pin_end"
        set worst_from $name
        set worst_to $pin_end
    }
}

# Keep the summary and the worst path
set summary [format "%s %s %s: clk low for %.1f ps after a change of %s, budget %s ps (%s)" $design $mode $corner \
    $worst_ps [join $pins { or }] $budget_ps $worst_text]
set file [open $report w]
puts $file [join [concat [list $summary ""] $lines [list ""]] \n]
close $file
sta::redirect_file_append_begin $report
report_checks -from [get_ports $worst_from] -to [get_pins $worst_to] -path_delay max -format full_clock_expanded \
    -fields {slew cap input_pin} -digits 1
sta::redirect_file_end
puts "test_pins_timing: paths in $report"

# Judge the time against the budget
if {$worst_ps > $budget_ps} {
    fail "$summary: over the budget"
}
puts "test_pins_timing: PASS $summary"
