# Top clock lines

# Read the slice's clock insertion from its timing view, in ps
# The view gives the clock pin's path to the slice's earliest register as min_clock_tree_path and to its latest
# as max_clock_tree_path. Each side is the mean of its rise and fall, as the tree builder takes it.
# The port registers, which the top's registers meet, sit far ahead of the latest one. Their clock is read from the
# view's median clock-to-output at the lightest load, less a register's own clock-to-output at the corner.
proc slice_insertion {lib corner} {
    global register_clock_to_output
    set file [open $lib]
    set text [read $file]
    close $file
    if {![regexp {time_unit\s*:\s*"?1(ps|ns)"?\s*;} $text -> unit]} {
        fail "$lib states no time unit"
    }
    set scale [expr {$unit eq "ns" ? 1000.0 : 1.0}]
    set insertion {}
    foreach side {min max} {
        set values {}
        foreach start [regexp -all -indices -inline "${side}_clock_tree_path\\s*;" $text] {
            set group [string range $text [lindex $start 1] end]
            if {[regexp -indices {timing\s*\(|pin\s*\(} $group following]} {
                set group [string range $group 0 [lindex $following 0]]
            }
            foreach {match value} [regexp -all -inline {values\(\s*"([-0-9.eE]+)"} $group] {
                lappend values [expr {$value * $scale}]
            }
        }
        if {![llength $values]} {
            fail "$lib has no ${side}_clock_tree_path arc: write the slice's views from a database with its clock tree"
        }
        dict set insertion $side [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    }

    # Take the median clock-to-output
    set delays {}
    foreach start [regexp -all -indices -inline {timing_type\s*:\s*rising_edge\s*;} $text] {
        set group [string range $text [lindex $start 1] end]
        if {[regexp -indices {timing\s*\(|pin\s*\(} $group following]} {
            set group [string range $group 0 [lindex $following 0]]
        }
        foreach {match value} [regexp -all -inline {cell_(?:rise|fall)\s*\([^)]*\)\s*\{[^\}]*?values\(\s*"([-0-9.eE]+)} $group] {
            lappend delays [expr {$value * $scale}]
        }
    }
    if {![llength $delays]} {
        fail "$lib has no clock-to-output arc"
    }
    if {![dict exists $register_clock_to_output $corner]} {
        fail "no register clock-to-output is set for corner $corner"
    }
    set delays [lsort -real $delays]
    set median [lindex $delays [expr {[llength $delays] / 2}]]
    dict set insertion ports [expr {$median - [dict get $register_clock_to_output $corner]}]
    puts [format "clock: %s gives the slice's registers %.1f to %.1f ps behind its clock pin, its port registers %.1f ps" \
        $lib [dict get $insertion min] [dict get $insertion max] [dict get $insertion ports]]
    return $insertion
}

# Give the clock arrival at a pin on one corner, in ps, midway between early and late
proc pin_arrival {pin corner {clock core_clk}} {
    set arrivals [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
    if {![dict exists $arrivals $clock]} {
        fail "$clock does not reach [get_full_name $pin]"
    }
    set corners [dict get $arrivals $clock]
    if {$corner eq ""} {
        set corner [lindex [dict keys $corners] 0]
    }
    return [sta::time_sta_ui [dict get $corners $corner]]
}

# Measure the nine lines on one corner: each slice's clock pin, and the top's own registers
# A slice's registers count from its pin by its port registers' clock, which the top's registers meet across the
# boundary. Counting by the latest register instead left the slices' outputs 130 ps early at FF.
proc clock_lines {corner insertion} {
    global slice_master

    # Run the timer first, as the arrivals at a single pin stay empty until it has run
    sta::worst_slack_cmd max
    set lines {}
    foreach inst [get_cells -filter "ref_name == $slice_master" *] {
        set name [get_full_name $inst]
        set pin [pin_arrival [get_pins $name/clk] $corner]
        dict set lines $name pin $pin
        dict set lines $name registers [expr {$pin + [dict get $insertion ports]}]
    }
    set registers {}
    dict for {pin corners} [dict get [::clock_arrival::latencies [::clock_arrival::macros]] core_clk] {
        if {$corner eq ""} {
            lappend registers [sta::time_sta_ui [lindex [dict values $corners] 0]]
        } else {
            lappend registers [sta::time_sta_ui [dict get $corners $corner]]
        }
    }
    set mean [expr {[tcl::mathop::+ {*}$registers] / [llength $registers]}]
    dict set lines top registers $mean
    dict set lines top earliest [tcl::mathfunc::min {*}$registers]
    dict set lines top latest [tcl::mathfunc::max {*}$registers]
    dict set lines top count [llength $registers]
    return $lines
}

# Print the nine lines and how far apart they end
proc report_clock_lines {stage corner insertion} {
    set lines [clock_lines $corner $insertion]
    set label [expr {$corner eq "" ? "" : " $corner"}]
    dict for {name line} $lines {
        if {$name eq "top"} continue
        puts [format "%s:%s %s/clk reached at %.1f ps, its registers at %.1f ps" $stage $label $name \
            [dict get $line pin] [dict get $line registers]]
    }
    set top [dict get $lines top]
    puts [format "%s:%s top registers reached at %.1f ps on average, %.1f to %.1f ps over %d registers" $stage $label \
        [dict get $top registers] [dict get $top earliest] [dict get $top latest] [dict get $top count]]
    set ends [dict values [dict map {name line} $lines {dict get $line registers}]]
    puts [format "%s:%s the nine lines end %.1f ps apart" $stage $label \
        [expr {[tcl::mathfunc::max {*}$ends] - [tcl::mathfunc::min {*}$ends]}]]
    return $lines
}

# Fail where the port budgets count from a register far from the registers' mean
# OpenSTA passes no rising edge through the kit's clock gate whose enable is held at 1. Where case analysis holds the
# clock-control gates open while an SDC measures the mean, the budgets count from the phase ring alone, about a
# nanosecond ahead of the other registers, and hold repair would pad every input.
proc check_port_reference {clock corners} {
    global port_reference_tolerance
    set keys [array names ::clock_arrival::chosen "$clock,*"]
    if {![llength $keys]} {
        fail "the port budgets of $clock count from no register"
    }
    foreach key $keys {
        set pin $::clock_arrival::chosen($key)
        foreach corner $corners {
            set mean [mean_clock_arrival $clock $corner]
            set arrival [pin_arrival $pin $corner]
            if {abs($arrival - $mean) > $port_reference_tolerance} {
                fail [format "the port budgets of %s count from %s at %.1f ps, %.1f ps from the registers' mean" \
                    $clock [get_full_name $pin] $arrival [expr {$arrival - $mean}]]
            }
        }
    }
    puts "check: the port budgets of $clock count from a register within $port_reference_tolerance ps of the mean"
}

# Hold every buffer and inverter that drives a clock net, or free them again
# repair_timing otherwise swaps clock buffers to SLVT, which moves the nine lines apart again. The clock gates stay
# free, as repair stops with ODB-0370 where it rebuffers the test enable of a gate that it may not touch. The cells are
# freed after repair, because global_connect leaves the supply pins of held cells unconnected.
proc hold_clock_tree {held} {
    set count 0
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] ne "CLOCK"} continue
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} continue
        set inst [$driver getInst]
        set cell [lindex [get_lib_cells */[[$inst getMaster] getName]] 0]
        if {$cell eq "" || !([get_property $cell is_buffer] || [get_property $cell is_inverter])} continue
        $inst setDoNotTouch $held
        incr count
    }
    puts "clock: $count buffers and inverters that drive clock nets [expr {$held ? {held from} : {freed after}}] repair"
}
