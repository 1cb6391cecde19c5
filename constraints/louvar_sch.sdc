# Louvar-SCH plane top, times in ps and loads in fF

set mode func
if {[info exists ::env(SIGNOFF_MODE)] && $::env(SIGNOFF_MODE) ne ""} {
    set mode $::env(SIGNOFF_MODE)
}

# Each test clock mux holds an inverter for its select and the mux gate itself. The gate is the
# cell whose output leaves the wrapper, and the clocks behind the muxes are created there.
proc clock_mux_output {wrapper} {
    foreach pin [get_pins -quiet -of_objects [get_cells $wrapper.*] -filter "direction == output"] {
        set net [get_nets -of_objects $pin]
        if {[llength [get_ports -quiet -of_objects $net]]} {
            return $pin
        }
        # Synthesis may name the gate's output net after the forwarded clock port it drives.
        if {[llength [get_ports -quiet [get_full_name $net]]]} {
            return $pin
        }
        foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
            if {![string match $wrapper.* [get_full_name [get_cells -of_objects $load]]]} {
                return $pin
            }
        }
    }
    error "no output of $wrapper leaves it"
}

if {$mode eq "shift"} {

    # Test clock
    # It replaces clk_core, clk_axi and clk_ref at their muxes and is forwarded on both clock outputs.
    create_clock -name clk_test -period 10000 [get_ports test_clk]
    create_generated_clock -name link_clk -source [get_ports test_clk] -divide_by 1 [get_ports link_clk]
    create_generated_clock -name axi_clk -source [get_ports test_clk] -divide_by 1 [get_ports axi_clk]
    # Test mode selects test_clk at every clock mux and rst_n as every reset.
    set_case_analysis 1 [get_ports test_mode]
    # The scan flops take their scan inputs while the chains shift.
    set_case_analysis 1 [get_ports scan_en]

} elseif {[info exists ::env(SDC_CLOCK_ROOTS)] && $::env(SDC_CLOCK_ROOTS) eq "mux_outputs"} {

    # Synthesis
    # Before mapping, each clock mux is a kept module without cells, so the clocks start at the
    # outputs of their wrappers. These are the same clocks and periods as below. Synthesis turns no
    # register enable into a clock gate where the clock reaches the register through logic from
    # where it is created, and the mux is such logic when the clock starts at the PLL's pin.
    create_clock -name clk_core -period 1176 [get_pins u_ctrl.u_clocks.u_mux_core/clk_out]
    create_generated_clock -name clk_axi -source [get_pins u_ctrl.u_clocks.u_mux_core/clk_out] \
        -divide_by 2 [get_pins u_ctrl.u_clocks.u_mux_axi/clk_out]
    create_clock -name clk_ref -period 10000 [get_pins u_ctrl.u_clocks.u_mux_ref/clk_out]
    create_generated_clock -name link_clk -source [get_pins u_ctrl.u_clocks.u_mux_core/clk_out] \
        -divide_by 1 [get_ports link_clk]
    create_generated_clock -name axi_clk -source [get_pins u_ctrl.u_clocks.u_mux_axi/clk_out] \
        -master_clock clk_axi -divide_by 1 [get_ports axi_clk]
    set_case_analysis 0 [get_ports test_mode]
    set_case_analysis 0 [get_ports test_clk]
    set_case_analysis 0 [get_ports scan_en]

} else {

    # PLL clock
    create_clock -name clk_core -period 1176 [get_pins u_pll/clk_out]

    # Divided clock
    # Created on the mux gate behind the divider flop, since the tree builder fails on a clock that
    # starts at the divider's own output.
    create_generated_clock -name clk_axi -source [get_pins u_pll/clk_out] -divide_by 2 \
        [clock_mux_output u_ctrl.u_clocks.u_mux_axi]

    # Reference clock
    create_clock -name clk_ref -period 10000 [get_ports ref_clk]

    # The PLL's arc from ref_clk to clk_out only gives clk_out a drive strength. Disabled, so that
    # clk_ref does not reach the core tree through it.
    set_disable_timing -from ref_clk -to clk_out [get_cells u_pll]

    # Forwarded clocks
    create_generated_clock -name link_clk -source [clock_mux_output u_ctrl.u_clocks.u_mux_core] \
        -divide_by 1 [get_ports link_clk]
    create_generated_clock -name axi_clk -source [clock_mux_output u_ctrl.u_clocks.u_mux_axi] \
        -master_clock clk_axi -divide_by 1 [get_ports axi_clk]

    # Functional mode selects the PLL, the divider and ref_clk at the clock muxes.
    set_case_analysis 0 [get_ports test_mode]
    # The test clock is held low in functional operation, so it reaches no clock network.
    set_case_analysis 0 [get_ports test_clk]
    # The scan flops take their functional inputs.
    set_case_analysis 0 [get_ports scan_en]
}

# Each mux gate's third term joins its two clock inputs and is redundant while the select is static,
# so the clock on the unselected input gates nothing there.
# Synthesis keeps the muxes as modules without cells and starts the clocks behind them.
if {![info exists ::env(SDC_CLOCK_ROOTS)] || $::env(SDC_CLOCK_ROOTS) ne "mux_outputs"} {
    foreach wrapper {u_ctrl.u_clocks.u_mux_core u_ctrl.u_clocks.u_mux_axi u_ctrl.u_clocks.u_mux_ref} {
        set_disable_inferred_clock_gating [get_cells -of_objects [clock_mux_output $wrapper]]
    }
}

set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

# Drivers and loads
set_load 10 [all_outputs]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]

# Derates
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# The register files, the PLL and the port groups' SRAMs have a typical view only. The SRAMs are
# in the design only where the plane is linked flat with the port groups' netlists (the flat
# checks and the hand-off); the top's own flow sees each port group as one block.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells {*/fakeregfile_128x64 */louvar_pll}]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells {*/fakeregfile_128x64 */louvar_pll}]
if {[llength [get_cells -quiet -hierarchical -filter "ref_name == fakeram_256x128"]]} {
    set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram_256x128]
    set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeram_256x128]
}

source /opt/signoff/sdc.tcl

set ingress_inputs [get_ports {in_valid[*] in_sop[*] in_eop[*] in_data[*]}]
set ingress_outputs [get_ports {in_credit[*] in_ready[*]}]
set egress_inputs [get_ports {eg_credit[*]}]
set egress_outputs [get_ports {eg_valid[*] eg_sop[*] eg_eop[*] eg_data[*] eg_ready[*]}]
set axi_inputs [get_ports {axi_awvalid axi_awaddr[*] axi_wvalid axi_wdata[*] axi_wstrb[*] axi_bready axi_arvalid axi_araddr[*] axi_rready}]
set axi_outputs [get_ports {axi_awready axi_wready axi_bvalid axi_bresp[*] axi_arready axi_rvalid axi_rdata[*] axi_rresp[*]}]
set axi_handshake_outputs [get_ports {axi_awready axi_wready axi_arready axi_bvalid axi_rvalid}]

if {$mode eq "shift"} {

    # Every data port in shift, from the tester
    set outside [at_mean_arrival clk_test]
    set shift_inputs [concat $ingress_inputs $egress_inputs $axi_inputs [get_ports {scan_in[*] ref_clk}]]
    set shift_outputs [concat $ingress_outputs $egress_outputs $axi_outputs [get_ports {scan_out[*]}]]
    set_input_delay {*}$outside -min 0 $shift_inputs
    set_input_delay {*}$outside -max 3000 $shift_inputs
    set_output_delay {*}$outside -min 0 $shift_outputs
    set_output_delay {*}$outside -max 3000 $shift_outputs

    # Resets
    # rst_n stands in for every domain's reset in test mode and is held still while chains shift.
    set_max_delay 3000 -ignore_clock_latency -from [get_ports {rst_n rst_axi_n}]
    set_false_path -hold -from [get_ports {rst_n rst_axi_n}]
    # In test mode rst_n also gates the AXI readies and valids directly. One test clock period
    # within the ports' own budget bounds that path.
    set_max_delay 10000 -ignore_clock_latency -from [get_ports rst_n] -to $axi_handshake_outputs

    # PLL lock
    # The PLL is held in reset in test mode and lock stays low. The functional bound is kept, so
    # that the wire to both synchronizers is bounded in this mode too.
    set_max_delay 1176 -ignore_clock_latency -from [get_pins u_pll/lock]
    set_false_path -hold -from [get_pins u_pll/lock]

    # PLL sequencer
    # In test mode the sequencer holds the PLL in reset with its controls unchanged and waits for
    # a lock that never comes, so pll_ready and the applied setting stay still while the chains
    # shift. None of these flops is on a chain, and what they feed is bypassed or takes scan data.
    # The testbench's test mode run checks this: the PLL model stops the run if a control moves
    # while its reset is high, and PLL_STATUS and STATUS.PLL_READY must read the same throughout.
    set_false_path -from [get_pins {u_ctrl.u_pll_seq.pll_ready*/CLK u_ctrl.u_pll_seq.pll_refdiv*/CLK u_ctrl.u_pll_seq.pll_fbdiv*/CLK u_ctrl.u_pll_seq.pll_bandwidth*/CLK}]

} else {

    set core_outside [at_mean_arrival clk_core]

    # Ingress link layers, south edge
    set_input_delay {*}$core_outside -min 0 $ingress_inputs
    set_input_delay {*}$core_outside -max 470 $ingress_inputs
    set_output_delay {*}$core_outside -min 0 $ingress_outputs
    set_output_delay {*}$core_outside -max 470 $ingress_outputs

    # Egress link layers, north edge
    set_input_delay {*}$core_outside -min 0 $egress_inputs
    set_input_delay {*}$core_outside -max 530 $egress_inputs
    set_output_delay {*}$core_outside -min 0 $egress_outputs
    set_output_delay {*}$core_outside -max 590 $egress_outputs

    # Scan ports
    # Quiet in functional mode, and timed like the partitions' own scan ports.
    set_input_delay {*}$core_outside -min 0 [get_ports {scan_in[*]}]
    set_input_delay {*}$core_outside -max 353 [get_ports {scan_in[*]}]
    set_output_delay {*}$core_outside -min 0 [get_ports {scan_out[*]}]
    set_output_delay {*}$core_outside -max 353 [get_ports {scan_out[*]}]

    # AXI4-Lite, on the divided clock
    set axi_outside [at_mean_arrival clk_axi]
    set_input_delay {*}$axi_outside -min 0 $axi_inputs
    set_input_delay {*}$axi_outside -max 1000 $axi_inputs
    set_output_delay {*}$axi_outside -min 0 $axi_outputs
    set_output_delay {*}$axi_outside -max 1000 $axi_outputs

    # Asynchronous resets
    # rst_n and rst_axi_n reach only reset synchronizers and the flops cleared by rst_n alone. A
    # bound of one core period keeps their wires short.
    set_max_delay 1176 -ignore_clock_latency -from [get_ports {rst_n rst_axi_n}]
    set_false_path -hold -from [get_ports {rst_n rst_axi_n}]
    # One of those flops, the AXI domain's live flag, takes the AXI readies and valids low as soon
    # as rst_n falls, asynchronously to clk_axi. Its release cannot pass, because the flag is set
    # only on a clk_axi edge after the AXI reset synchronizer has released. The fall is bounded by
    # one clk_axi period within the ports' own budget.
    set_max_delay 2352 -ignore_clock_latency -from [get_ports rst_n] -to $axi_handshake_outputs

    # PLL lock
    # lock is asynchronous to every clock and reaches only its two synchronizers. The PLL's view
    # gives it no arc, so the timer warns that the pin is no valid startpoint and lists both first
    # stages as unconstrained, yet times them against this bound as paths without a clock. An
    # input delay on the pin would clock them, but sign-off refuses one on an inner pin.
    # flow/checks/lock_bound.tcl reports the slack at both first stages. Synthesis times no hold and
    # takes no hold exception from a macro's output as a start, so it reads the bound alone.
    set_max_delay 1176 -ignore_clock_latency -from [get_pins u_pll/lock]
    if {![info exists ::env(SDC_CLOCK_ROOTS)]} {
        set_false_path -hold -from [get_pins u_pll/lock]
    }

    # Reference domain crossings
    # pll_ready enters the core and AXI domains through reset synchronizers and a status
    # synchronizer. The applied PLL setting read by the registers changes only while the AXI
    # domain is held in reset. Each is bounded by one period of the capturing clock.
    set_max_delay 1176 -ignore_clock_latency -from [get_clocks clk_ref] -to [get_clocks clk_core]
    set_false_path -hold -from [get_clocks clk_ref] -to [get_clocks clk_core]
    # Into clk_axi, bounded by one clk_axi period.
    set_max_delay 2352 -ignore_clock_latency -from [get_clocks clk_ref] -to [get_clocks clk_axi]
    set_false_path -hold -from [get_clocks clk_ref] -to [get_clocks clk_axi]

    # The relock toggle enters the sequencer through a synchronizer, and the staged setting is
    # loaded only after the toggle has passed it, so it is still by then.
    set_max_delay 10000 -ignore_clock_latency -from [get_clocks clk_axi] -to [get_clocks clk_ref]
    set_false_path -hold -from [get_clocks clk_axi] -to [get_clocks clk_ref]
}
