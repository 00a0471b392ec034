# Top layout constraints

# Read the functional constraints with the test pins left free
# An integrated clock gate whose enable is held at 1 passes no rising edge in OpenSTA. With test_mode held low,
# every phase gate's enable is 1, so the port budgets would count from the four phase ring flops alone, 800 ps
# ahead of the registers. The functional file is therefore read without its case analysis, which also lets the
# flow repair shift and capture paths for hold.
set functional_file [open [file dirname [info script]]/func.sdc]
set functional [regsub -all -line {^set_case_analysis .*$} [read $functional_file] {}]
close $functional_file
eval $functional

# Give the test pins a period ahead of the edge
# The tester changes test_mode and scan_en only while clk is held low, so scan_en's tree to 22,600 scan flops
# across the die may take a whole period. Hold is still timed from the edge.
set_input_delay {*}$core_outside -max -1000 [get_ports {test_mode scan_en}]
