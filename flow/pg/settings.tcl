# Layout settings of the port group partition, by stage

# Floorplan
set die_width 115.0
set die_height 146.88
set utilization 0.54
set placed_growth 0.15
set core_margin 1.08
set sram_master fakeram_256x128
set sram_halo 2.0
set sram_gap 1.08
set sram_west_orient R180
set sram_east_orient MX
set pin_layer M5
set signal_layers M2-M6
set clock_layers M4-M6
set tap_cell TAPCELL_ASAP7_75t_R
set tap_distance 25

# Power grid
set rail_width 0.018
set rail_pitch 0.54
set strap_m5_width 0.12
set strap_m5_pitch 5.4
set strap_m6_width 0.288
set strap_m6_pitch 5.4

# Scan
set scan_chains 8

# Placement
set place_density 0.62
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQ* DFFASRHQN* DHL* DLL* ICG*}

# Clock tree
set clock_buffers {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12_ASAP7_75t_SL}
set clock_root_buffer BUFx12_ASAP7_75t_SL
set clock_delay_buffer BUFx4_ASAP7_75t_SL
# The two trunks' registers are balanced to within this at SS, half a delay buffer.
set trunk_balance_ps 7
set clock_max_skew 25
# Where an interface's registers spread more than port_balance_target_ps from their mean, those
# farther from it than port_move_ps move to a leaf within port_move_radius um that is clocked
# nearer the mean.
set port_balance_target_ps 18
set port_move_ps 10
set port_move_radius 30
set interfaces {
    ingress {in_*}
    north {req_vector* gnt_* dep_* evt_drop* cfg_voq_limit*}
}

# Routing
set route_top_layer M6
set route_adjustment 0.25
# The router's hold aim already holds what switching neighbours take, and the flat check reads
# both levels' parasitics joined, so the margin only covers the change from the partition alone
# to the plane (4 to 6 ps).
set hold_margin 6
set hold_delay_cells {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}

# Finish
# Fill comes in every flavour, since a gap takes the implant of the cells beside it.
set fill_cells {}
foreach flavour {R L SL} {
    foreach cell {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
        lappend fill_cells ${cell}_ASAP7_75t_$flavour
    }
}
