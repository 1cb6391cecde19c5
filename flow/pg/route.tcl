# Port group routing: global route, repair on its wires, detailed route

source $::env(FLOW_DIR)/common/setup.tcl
source $::env(FLOW_DIR)/common/checks.tcl
source $::env(FLOW_DIR)/common/port_skew.tcl
source $::env(FLOW_DIR)/common/clock_gates.tcl
source $::env(FLOW_DIR)/pg/settings.tcl

read_stage 5_cts
set_dont_use $dont_use_cells
set_dont_use *_ASAP7_75t_SL
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $route_adjustment

# Global route
global_route -congestion_report_file $block_dir/reports/6_congestion.rpt -verbose
estimate_parasitics -global_routing

# Port registers
# Each interface's registers must stay within 25 ps of their own mean at SS and FF. In pg-05 a
# few north port registers that placement put near the south edge were clocked 30.5 ps after
# their interface's mean once routed. They are moved to nearby leaves here, on global-route
# wires, which placement estimates read too coarsely to pick them.
set port_spread [balance_port_registers $interfaces $port_balance_target_ps $port_move_ps $port_move_radius 2]
puts [format "route: port registers within %.1f ps of their interface's mean on global routes" $port_spread]
repair_timing -setup
# Only the ends that miss the margin are padded, and only up to it.
set hold_options {}
flow_hook hold_options
# Hold is padded with the kit's delay cells, which the general list bars. The SRAMs' 50 ps hold
# took two to four buffers an input without them.
unset_dont_use $hold_delay_cells
repair_timing -hold -hold_margin $hold_margin {*}$hold_options
set_dont_use $hold_delay_cells
detailed_placement
check_placement
global_connect
global_route -start_incremental
global_route -end_incremental

# Detailed route
detailed_route -bottom_routing_layer M2 -top_routing_layer $route_top_layer \
    -output_drc $block_dir/reports/6_route_drc.rpt -verbose 0
estimate_parasitics -global_routing

check_clock_gates $block_dir/clock_gates.txt
check_macros
check_supplies
check_constraints
report_stage 6_route
write_stage 6_route
