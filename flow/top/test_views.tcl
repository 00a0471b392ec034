# Top views for the test modes

# Copy a sequential library with the clock gates' falling arc left unconditioned
# An ICG whose enable is held at 1 passes no rising edge in OpenSTA, because the condition on its falling arc then
# disables the default arc. In capture mode every phase gate's enable is held at 1, so the copy takes the condition
# out, as sign-off does, and the registers behind the gates are timed.
proc open_gate_copy {lib} {
    global build
    set copy $build/liberty/[file tail $lib]
    set stream [open $lib]
    set text [read $stream]
    close $stream
    set count [regsub -all {(combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";} $text {\1} text]
    if {$count == 0} {
        fail "$lib holds no clock gate arc to open"
    }
    file mkdir $build/liberty
    set stream [open $copy w]
    puts -nonewline $stream $text
    close $stream
    return $copy
}

# Read one corner's kit and slice views, the sequential libraries as open-gate copies
proc read_test_views {corner} {
    global macro_libs dont_use_cells platform_dir
    source $platform_dir/liberty_suppressions.tcl
    define_corners $corner
    foreach lib [concat [kit_liberty $corner] $macro_libs] {
        if {[string match *_SEQ_* [file tail $lib]]} {
            set lib [open_gate_copy $lib]
        }
        read_liberty -corner $corner $lib
    }
    set_dont_use $dont_use_cells
    source $platform_dir/setRC.tcl
    set view [expr {$corner eq "FF" ? $::env(SLICE_FAST_LIB) : $::env(SLICE_LIB)}]
    read_liberty -corner $corner $view
}

# Fail when a mode times no hold path at all
proc check_hold_timed {mode corner} {
    set hold [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $corner] min]]
    if {$hold > 1e6} {
        fail "$mode mode times no hold path at $corner"
    }
    puts "check: $mode mode times hold at $corner"
}
