# Scan flops of the plane top

source $::env(FLOW_DIR)/top/setup.tcl
source $::env(FLOW_DIR)/common/scan.tcl
source $::env(FLOW_DIR)/common/clock_gates.tcl

read_stage 2_pdn

# Synchronizers, the clock divider and the reference clock's flops stay plain. Flops with an
# asynchronous clear have no scan twin and are left as they are.
swap_scan_flops scan_en $scan_skip
# Clock gates take the tree's flavour and their test enables from scan_en, so that every register
# behind a gate shifts; test_mode alone leaves them to their functional enables.
connect_gate_test_enables scan_en SL
global_connect
write_clock_gates $block_dir/clock_gates.txt

check_supplies
write_stage 3_scan
