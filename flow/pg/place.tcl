# Port group placement: global placement, scan chains, port buffers, repair, legal placement

source $::env(FLOW_DIR)/common/setup.tcl
source $::env(FLOW_DIR)/common/checks.tcl
source $::env(FLOW_DIR)/common/scan.tcl
source $::env(FLOW_DIR)/pg/settings.tcl

read_stage 3_scan
set_dont_use $dont_use_cells
# SLVT is kept for the clock tree, so that the data cells stay far below the share that the
# specification allows.
set_dont_use *_ASAP7_75t_SL

global_placement -timing_driven -density $place_density

# Scan chains by location
stitch_scan_chains $scan_chains scan_in scan_out $block_dir/scan_chains.txt

buffer_ports
global_placement -incremental -timing_driven -density $place_density
global_connect

estimate_parasitics -placement
repair_design
detailed_placement
check_placement
estimate_parasitics -placement

check_macros
check_supplies
check_constraints
report_stage 4_place
write_stage 4_place
