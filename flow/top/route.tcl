# Routing of the plane top

source $::env(FLOW_DIR)/top/setup.tcl
source $::env(FLOW_DIR)/common/clock_gates.tcl

read_stage 5_cts
set_dont_use $dont_use_cells
set_dont_use *_ASAP7_75t_SL
set_routing_layers -signal $signal_layers -clock $clock_layers
dict for {layer adjustment} $route_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
set hold_options {}
flow_hook hold_options

# Global route
# The router writes the congestion report only when edges stay over capacity, counted against
# the adjusted capacity. Detailed routing starts only from a global route without overflow, so
# the first route and the one after repair are both checked.
set congestion_report $block_dir/reports/6_congestion.rpt
proc check_congestion {report when} {
    if {[file exists $report]} {
        set channel [open $report]
        set overflow_edges [regexp -all -line {^violation type:} [read $channel]]
        close $channel
        if {$overflow_edges} {
            error "$when: global route left $overflow_edges congested gcells, listed in $report"
        }
    }
    puts "check: $when: global route without overflow"
}
file delete -force $congestion_report
global_route -congestion_report_file $congestion_report -verbose
check_congestion $congestion_report "first route"
estimate_parasitics -global_routing

# Repair on global routes
# The router follows the repairs incrementally and routes again what they changed.
global_route -start_incremental
# The test controls' nets are repaired with their case analysis lifted, as at placement, since
# their routed wires are longer than placement foretold.
set test_controls [get_ports {test_mode scan_en test_clk}]
unset_case_analysis $test_controls
repair_design
set_case_analysis 0 $test_controls
repair_timing -setup
unset_dont_use $hold_delay_cells
repair_timing -hold -hold_margin $route_hold_margin {*}$hold_options
set_dont_use $hold_delay_cells

detailed_placement
check_placement
global_connect
# The session is closed and the repaired design is routed again in full, as the router's guide
# orders the steps, so that the check and the detailed router see one complete route rather than
# the first route patched around the repairs. In the trials of top-29 neither form was clean on
# every draw; the channel above the partitions (floorplan) is what cleared the band's lowest rows.
global_route -end_incremental
file delete -force $congestion_report
global_route -congestion_report_file $congestion_report -verbose
check_congestion $congestion_report "after repair"

# Detailed route
detailed_route -bottom_routing_layer M2 -top_routing_layer $route_top_layer \
    -output_drc $block_dir/reports/6_route_drc.rpt -verbose 0
check_wiring
estimate_parasitics -global_routing

check_clock_gates $block_dir/clock_gates.txt
check_macros
check_supplies
check_top_constraints
report_stage 6_route
write_stage 6_route
