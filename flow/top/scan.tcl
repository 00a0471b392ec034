# Top scan placement

source [file dirname [info script]]/../common/load.tcl
source [file dirname [info script]]/../common/checks.tcl

read_db $build/4_1_scan.odb
read_kit_timing
read_liberty $::env(SLICE_LIB)
read_sdc_checked $flow_sdc
set_routing_layers -signal $signal_layers -clock $clock_layers

# Buffer the inputs
# The outputs are already driven by the buffers and inverters that synthesis and placement gave them.
buffer_ports -inputs -buffer_cell BUFx2_ASAP7_75t_R

# Repair the scan enable tree and the new chain wires
estimate_parasitics -placement
repair_design
global_connect

# Legalize, which also moves the lockup latches off the slices' edges
detailed_placement
optimize_mirroring
check_placement -verbose

# Check the result
check_constrained
check_macros
check_supply_pins

# Report timing at the slow corner
estimate_parasitics -placement
report_worst_slack -max
report_tns
report_worst_slack -min
report_design_area

write_db $build/4_scan.odb
write_verilog $build/4_scan.v
