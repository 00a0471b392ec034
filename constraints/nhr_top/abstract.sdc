# Top timing views

# Read the functional constraints without case analysis, drivers, loads and margins
# write_timing_model would count a driver on the clock port into every arc, and the chip times its own margins on
# the views' arcs. The test pins stay free, as in the layout constraints, because OpenSTA passes no rising edge
# through a phase gate whose enable case analysis holds at 1. The APB clock mux still passes pclk alone.
set functional_file [open [file dirname [info script]]/func.sdc]
set functional [regsub -all -line \
    {^(set_case_analysis|set_driving_cell|set_load|set_clock_uncertainty|set_timing_derate) .*$} \
    [read $functional_file] {}]
close $functional_file
eval $functional
