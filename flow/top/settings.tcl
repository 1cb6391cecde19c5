# Layout settings of the plane top, by stage

# Floorplan
set die_width 576.0
set die_height 230.0
set core_margin 2.16
set macro_grid 0.192
set column_width 80.0
set channel_limit 12.0
set buffer_rows 12
set partition_master louvar_pg
set partition_count 4
set pll_instance u_pll
set pll_halo 10.0
set register_file_master fakeregfile_128x64
set register_file_gap 2.0
set macro_halo_x 2.0
set macro_halo_y 1.0
set signal_layers M2-M7
set clock_layers M4-M7
set edge_pin_layer M5
set west_pin_layer M4
set west_pin_pitch 0.96
set tap_cell TAPCELL_ASAP7_75t_R
set tap_distance 25

# Power grid
set rail_width 0.018
set rail_pitch 0.54
set strap_m5 {0.12 0.072 5.4 0.3}
set strap_m6 {0.288 0.096 5.4 0.513}
set strap_m7 {0.544 2.156 5.4 2.0}
set strap_m8 {1.6 3.8 10.8 2.0}
set strap_m9 {1.6 3.8 10.8 2.0}
set register_file_strap_m5 {0.12 0.72 1.68 1.0}
# M8 takes no wire wider than 2 um.
set analog_strap_width 2.0
set bump_pitch 36.0
set bump_pad 16.0

# Scan
set scan_chains 8
# The PLL sequencer runs on the reference clock and stays off the chains with its reset stages,
# so that no chain leaves the related core and AXI clocks.
set scan_skip {*u_sync* *clk_axi_div* u_ctrl.u_pll_seq.* u_ctrl.u_resets.ref_stage*}

# Placement
set place_density 0.5
# Crossbar stages held in rows: input registers over their partition pins, select registers in
# their output's column, this far above the partitions (below the register files at 194 um).
set input_register_rows 12
# Free room on each side of every input register, for its hold buffers and its pins' wires
set input_register_gap 1.35
# The lowest rows of the band carry the east-west traffic of the south half and the vias down to
# the partitions' pins. With cells in them their global route had no track to spare once the
# repairs were in: first the crossbar's input registers (top-24), then the scheduler's request
# registers and the repeaters of the repairs (top-29). No cell stands this far above the
# partitions' north edge, and the input registers start there.
set band_channel 2.16
set input_register_offset $band_channel
set select_register_rows 5
set select_register_height 35.0
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQ* DHL* DLL* ICG*}
set port_buffer BUFx4_ASAP7_75t_R

# Clock tree
set clock_buffers {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12_ASAP7_75t_SL}
set clock_root_buffer BUFx12_ASAP7_75t_SL
set clock_delay_buffer BUFx4_ASAP7_75t_SL
set clock_axi_lead 24
set clock_max_skew 25
# A clock gate whose registers span more than one leaf cluster's diameter is copied by place, so
# that each copy drives one cluster; groups are not split below twice the least gated set.
set clock_gate_span 40.0
set clock_gate_min_sinks 4
# Levels above each register file's leaf from which the clock tree stage may hang it, the delay
# buffers that may stand between, and the passes that settle the leaves
set register_file_lift 3
set register_file_delays 4
set register_file_passes 4
# How far a lifted file may stand ahead of the top's latest register on placement estimates. The
# flat skew limit is 100 ps, and extraction widened this span by up to 10 ps (81.5 ps here and
# 91.3 ps flat in top-36).
set register_file_skew 85

# Routing
set route_top_layer M7
# Only ends under the margin are padded, and only up to it. The router's hold aim already holds
# what switching neighbours take, and the routed repair pads what extraction finds under its own
# margin, so this margin only has to keep that repair small.
set hold_margin 3
# On global routes only real misses are padded. Each cell added there lands in the band's lowest
# rows, whose global route had no track to spare once the repairs were in, and the routed repair
# pads the rest on extracted wires.
set route_hold_margin 2
set hold_delay_cells {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}
# Routed repair aims, on extracted wires
set eco_setup_margin 10
set eco_hold_margin 5
# Share of each layer's tracks that global routing leaves to detailed routing. The upper
# horizontal layers keep less: their wires run long and straight through the band, and they reach
# few pins. The tightest gcells of top-25's trials sat under the register files' pins, where the
# register files' inputs and their delay cells meet the crossbar's east-west bus.
set route_adjustments {M2 0.25 M3 0.25 M4 0.20 M5 0.25 M6 0.20 M7 0.25}

# Finish
# Each flavour's rows take fill of their own flavour.
set fill_cells {}
foreach flavour {R L SL} {
    foreach cell {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
        lappend fill_cells ${cell}_ASAP7_75t_$flavour
    }
}
