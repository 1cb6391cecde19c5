# Port group scan flops

source $::env(FLOW_DIR)/common/setup.tcl
source $::env(FLOW_DIR)/common/checks.tcl
source $::env(FLOW_DIR)/common/scan.tcl
source $::env(FLOW_DIR)/common/clock_gates.tcl
source $::env(FLOW_DIR)/pg/settings.tcl

read_stage 2_pdn

swap_scan_flops scan_en
connect_gate_test_enables scan_en SL
global_connect
write_clock_gates $block_dir/clock_gates.txt

check_supplies
write_stage 3_scan
