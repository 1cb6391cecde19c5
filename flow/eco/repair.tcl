# Functional ECO: timing of the whole design on extracted parasitics, and routed repair of misses
#
# The router moves neighbouring wires and clock trunks to make way for the changed nets, so paths
# that the patch does not touch can lose hold too. Every start cell stays where it is.

source $::env(FLOW_DIR)/eco/setup.tcl

read_stage 4_route
set block [ord::get_db_block]
set_dont_use $dont_use_cells
set_dont_use *_ASAP7_75t_SL
set_routing_layers -signal $signal_layers -clock $clock_layers
set hold_options {}
flow_hook hold_options

extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
set misses {}
foreach corner $corners {
    set setup [sta::worst_slack -max -corner $corner]
    set hold [sta::worst_slack -min -corner $corner]
    puts "eco: extracted $corner setup [format %.1f $setup] ps, hold [format %.1f $hold] ps"
    if {$setup < $eco_setup_margin || $hold < $eco_hold_margin} {
        lappend misses "timing at $corner"
    }
}
set limits [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] + [sta::max_fanout_violation_count]}]
puts "eco: $limits pins over their slew, capacitance or fanout limits"
if {$limits} {
    lappend misses "limits"
}

# Routed repair
# The base's own repair, with its port buffers held as the base's repair stage holds them
if {[llength $misses]} {
    puts "eco: the routed repair runs for [join $misses {, }]"
    lock_start_cells
    set port_buffers {}
    foreach port [get_ports *] {
        foreach pin [get_pins -quiet -of_objects [get_nets -quiet -of_objects $port]] {
            set cell [get_cells -of_objects $pin]
            if {[string match BUF* [get_property $cell ref_name]]} {
                lappend port_buffers $cell
            }
        }
    }
    set_dont_touch $port_buffers
    set routed_repair_done 0
    unset_dont_use $hold_delay_cells
    flow_hook routed_repair
    set_dont_use $hold_delay_cells
    if {!$routed_repair_done} {
        error "eco: no routed repair was run"
    }
    release_start_cells
    foreach corner $corners {
        puts "eco: repaired $corner setup [format %.1f [sta::worst_slack -max -corner $corner]] ps,\
            hold [format %.1f [sta::worst_slack -min -corner $corner]] ps"
    }
} else {
    puts "eco: no routed repair needed"
}

check_placement
check_wiring
check_clock_gates $base_dir/clock_gates.txt
check_macros
check_supplies
check_top_constraints
report_stage 5_repair
write_stage 5_repair
