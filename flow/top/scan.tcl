# Scan flops of the plane top

source $::env(FLOW_DIR)/top/setup.tcl
source $::env(FLOW_DIR)/common/scan.tcl

read_stage 2_pdn

# Synchronizers, the clock divider and the reference clock's flops stay plain. Flops with an
# asynchronous clear have no scan twin and are left as they are.
swap_scan_flops scan_en $scan_skip
global_connect

check_supplies
write_stage 3_scan
