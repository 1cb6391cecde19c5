# ECO of the routed plane top: repair on extracted parasitics
#
# The routing stage repairs on global-route estimates, and the last setup and hold misses show
# only once the detailed routes are extracted (top-18: -26.9 ps setup at SS on crossbar paths
# and -0.8 ps hold at FF).

source $::env(FLOW_DIR)/top/setup.tcl
source $::env(FLOW_DIR)/common/clock_gates.tcl

# The stage list of read_stage predates this stage: the tree is built.
set ::clock_tree_built 1
read_stage 6_route
set_dont_use $dont_use_cells
set_dont_use *_ASAP7_75t_SL
set_routing_layers -signal $signal_layers -clock $clock_layers
set hold_options {}
flow_hook hold_options

# Port buffers
# Sign-off wants a buffer between every switching port and the logic. The ports that have one keep
# it through the repair, and each of them must still have one after it.
proc buffered_ports {} {
    set names {}
    foreach port [get_ports *] {
        foreach pin [get_pins -quiet -of_objects [get_nets -quiet -of_objects $port]] {
            if {[string match BUF* [get_property [get_cells -of_objects $pin] ref_name]]} {
                lappend names [get_full_name $port]
            }
        }
    }
    return [lsort -unique $names]
}

set buffered [buffered_ports]
if {![llength $buffered]} {
    error "eco: no port has a buffer"
}
set port_buffers {}
foreach name $buffered {
    foreach pin [get_pins -quiet -of_objects [get_nets -quiet -of_objects [get_ports $name]]] {
        set cell [get_cells -of_objects $pin]
        if {[string match BUF* [get_property $cell ref_name]]} {
            lappend port_buffers $cell
        }
    }
}
# Their nets are held too, so that a hold buffer goes behind the port buffer and not between it
# and the port (top-23: 15 inputs lost their buffer to a delay cell put ahead of it).
set port_nets [get_nets -of_objects [get_ports $buffered]]
set_dont_touch $port_buffers
set_dont_touch $port_nets
puts "eco: [llength $buffered] ports keep their buffers and their nets"

# Routed repair
# The router's own command for it is kept with the other hooks. A router without that hook needs
# an ECO of its own here, so the stage stops rather than pass the layout on unrepaired.
set routed_repair_done 0
unset_dont_use $hold_delay_cells
flow_hook routed_repair
set_dont_use $hold_delay_cells
if {!$routed_repair_done} {
    error "eco: no routed repair was run"
}

set unbuffered {}
set still_buffered [buffered_ports]
foreach name $buffered {
    if {$name ni $still_buffered} {
        lappend unbuffered $name
    }
}
if {[llength $unbuffered]} {
    error "eco: the repair left [llength $unbuffered] ports without a buffer: [lrange $unbuffered 0 9]"
}

check_placement
check_wiring
check_clock_gates $block_dir/clock_gates.txt
check_macros
check_supplies
check_top_constraints
report_stage 6_eco
write_stage 6_eco
