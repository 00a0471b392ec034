# Top extraction of the routed database

source [file dirname [info script]]/../common/load.tcl
source $::env(DESIGN_DIR)/layout_settings.tcl

# Extract in a session of its own
# Extraction drops the router's patches from the database in memory, so the sessions that edit and route
# again read the parasitics from this file instead.
read_db $build/5_route.odb
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build/5_route.spef
