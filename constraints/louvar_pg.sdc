# Port group partition louvar_pg, times in ps and loads in fF

set mode func
if {[info exists ::env(SIGNOFF_MODE)] && $::env(SIGNOFF_MODE) ne ""} {
    set mode $::env(SIGNOFF_MODE)
}

# Clock
if {$mode eq "shift"} {
    create_clock -name clk_test -period 10000 [get_ports clk]
    set clock clk_test
    set period 10000
} else {
    create_clock -name clk_core -period 1176 [get_ports clk]
    set clock clk_core
    set period 1176
}
set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

# Scan enable
# In shift the enable is held at 1. In func it is left free and timed like the reset, so that the
# flow also repairs hold on the shift paths. The top holds it at 0 in functional operation.
if {$mode eq "shift"} {
    set_case_analysis 1 [get_ports scan_en]
}

# Drivers and loads
# Abstract views are written without the driving cell, which would otherwise be counted into every arc.
if {![info exists ::env(ABSTRACT_VIEW)]} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 10 [all_outputs]

# Derates
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# The SRAM has a typical view only.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram_256x128]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeram_256x128]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival $clock]

# Scan ports
set_input_delay {*}$outside -min 0 [get_ports {scan_in[*]}]
set_input_delay {*}$outside -max [expr {0.3 * $period}] [get_ports {scan_in[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -max [expr {0.3 * $period}] [get_ports {scan_out[*]}]

if {$mode eq "shift"} {

    # Every other port in shift
    set data_inputs [get_ports {rst in_valid[*] in_sop[*] in_eop[*] in_data[*] gnt_valid[*] gnt_port[*] cfg_voq_limit[*]}]
    set data_outputs [get_ports {in_credit[*] in_ready[*] req_vector[*] dep_valid[*] dep_data[*] evt_drop[*]}]
    set_input_delay {*}$outside -min 0 $data_inputs
    set_input_delay {*}$outside -max [expr {0.3 * $period}] $data_inputs
    set_output_delay {*}$outside -min 0 $data_outputs
    set_output_delay {*}$outside -max [expr {0.3 * $period}] $data_outputs

} else {

    # Ingress, south edge
    # The link layer's 470 ps plus 30 ps for the top's port buffer and the few um to our pins.
    set ingress_inputs [get_ports {in_valid[*] in_sop[*] in_eop[*] in_data[*]}]
    set_input_delay {*}$outside -min 0 $ingress_inputs
    set_input_delay {*}$outside -max 500 $ingress_inputs
    set ingress_outputs [get_ports {in_credit[*] in_ready[*]}]
    set_output_delay {*}$outside -min 0 $ingress_outputs
    set_output_delay {*}$outside -max 500 $ingress_outputs

    # Grant, north edge
    # From the grant register at the centre of the top band, up to 300 um to an outer partition.
    set_input_delay {*}$outside -min 0 [get_ports {gnt_valid[*] gnt_port[*]}]
    set_input_delay {*}$outside -max 350 [get_ports {gnt_valid[*] gnt_port[*]}]

    # Requests, north edge
    # To the scheduler's request registers at the centre of the top band, up to 300 um away.
    set_output_delay {*}$outside -min 0 [get_ports {req_vector[*]}]
    set_output_delay {*}$outside -max 350 [get_ports {req_vector[*]}]

    # Departures, north edge
    # To the crossbar input registers, 50 to 100 um above the partition.
    set_output_delay {*}$outside -min 0 [get_ports {dep_valid[*] dep_data[*]}]
    set_output_delay {*}$outside -max 200 [get_ports {dep_valid[*] dep_data[*]}]

    # Registers and drop counters, north edge
    # From and to the west column, up to 550 um from the east partition. The VOQ limit is launched
    # by clk_axi, whose edges fall on clk_core edges, so one core period holds for it too.
    set_input_delay {*}$outside -min 0 [get_ports {cfg_voq_limit[*]}]
    set_input_delay {*}$outside -max 500 [get_ports {cfg_voq_limit[*]}]
    set_output_delay {*}$outside -min 0 [get_ports {evt_drop[*]}]
    set_output_delay {*}$outside -max 500 [get_ports {evt_drop[*]}]

    # Reset and scan enable
    # From the core reset flops and the scan enable tree in the west column, like the registers.
    set_input_delay {*}$outside -min 0 [get_ports {rst scan_en}]
    set_input_delay {*}$outside -max 500 [get_ports {rst scan_en}]
}
