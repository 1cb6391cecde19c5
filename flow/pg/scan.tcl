# Port group scan flops

source $::env(FLOW_DIR)/common/setup.tcl
source $::env(FLOW_DIR)/common/checks.tcl
source $::env(FLOW_DIR)/common/scan.tcl
source $::env(FLOW_DIR)/pg/settings.tcl

read_stage 2_pdn

swap_scan_flops scan_en
global_connect

check_supplies
write_stage 3_scan
