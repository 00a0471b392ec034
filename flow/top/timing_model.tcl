# Top timing view

source [file dirname [info script]]/../common/load.tcl
source [file dirname [info script]]/../common/checks.tcl

# Load one corner only, with the slice's view of that corner
# With two corners in one session the fast view would take the slow corner's clock-to-output.
set corner $::env(VIEW_CORNER)
read_db $::env(VIEW_SOURCE)
read_kit_timing $corner
if {[info exists ::env(VIEW_BLOCK_LIB)] && $::env(VIEW_BLOCK_LIB) ne ""} {
    read_liberty $::env(VIEW_BLOCK_LIB)
}
puts "timing_model: $corner corner on $::env(VIEW_SOURCE)"

# Time the clocks as propagated, since the final database has its tree
set ::clock_tree_built 1
read_spef $::env(VIEW_SPEF)
read_sdc_checked $::env(VIEW_SDC)
check_constrained

write_timing_model -library_name [file rootname [file tail $::env(VIEW_LIB)]] -cell_name $design $::env(VIEW_LIB)

# Count the arcs, and fail where a kind is missing
set file [open $::env(VIEW_LIB)]
set text [read $file]
close $file
set counts {}
foreach type {setup_rising hold_rising rising_edge min_clock_tree_path max_clock_tree_path} {
    set count [regexp -all "timing_type : $type;" $text]
    if {!$count} {
        fail "$::env(VIEW_LIB) has no $type arc"
    }
    lappend counts $count
}
puts "timing_model: $::env(VIEW_LIB) written with [lindex $counts 0] setup, [lindex $counts 1] hold,\
    [lindex $counts 2] clock-to-output and [expr {[lindex $counts 3] + [lindex $counts 4]}] clock insertion arcs"
