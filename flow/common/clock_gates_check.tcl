# Clock sinks of one stage against the gates that synthesis gave them

source $::env(FLOW_DIR)/common/setup.tcl
source $::env(FLOW_DIR)/common/clock_gates.tcl

read_stage $::env(CHECK_STAGE)
check_clock_gates $block_dir/clock_gates.txt
