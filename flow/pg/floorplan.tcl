# Port group floorplan: outline, SRAM pairs, pins, rows and taps

source $::env(FLOW_DIR)/common/setup.tcl
source $::env(FLOW_DIR)/common/checks.tcl
source $::env(FLOW_DIR)/pg/settings.tcl

read_physical_views
read_verilog $block_dir/synth/synth.v
link_design $design
read_sdc $sdc_file
source $platform/setRC.tcl
flow_hook after_sdc

# Outline
# The outline is fixed: the width by the top's row of partitions, the height at RTL freeze. Clock
# gates took about a fifth of the cells out of the netlist, so the utilization now comes out lower.
set block [ord::get_db_block]
set cell_area 0.0
set sram_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    if {[$master isBlock]} {
        set sram_area [expr {$sram_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
set site_width 0.054
set row_height 0.27
set core_width [expr {floor(($die_width - 2 * $core_margin) / $site_width) * $site_width}]
set rows [expr {int(round(($die_height - 2 * $core_margin) / $row_height))}]
set core_height [expr {$rows * $row_height}]
if {abs($core_height + 2 * $core_margin - $die_height) > 0.001} {
    error "floorplan: a die height of $die_height um holds no whole number of rows"
}
set expected [expr {($cell_area * (1 + $placed_growth) + $sram_area) / ($core_width * $core_height)}]
if {$expected > $utilization} {
    error [format "floorplan: the cells need %.1f%% of the fixed core, over %.0f%%" [expr {100 * $expected}] [expr {100 * $utilization}]]
}
puts [format "floorplan: cells %.0f um2, SRAMs %.0f um2, core %.2f x %.2f um, die %.2f x %.2f um, expected utilization %.1f%%" \
    $cell_area $sram_area $core_width $core_height $die_width $die_height [expr {100 * $expected}]]

initialize_floorplan -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]] \
    -site asap7sc7p5t
source $platform/openRoad/make_tracks.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

# SRAM pairs
# Port order runs west to east. Each pair faces a logic column with its pin edges: the west SRAM
# turned R180 and the east one mirrored MX, which puts wd_in to the south and rd_out to the north.
set srams {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $sram_master} { lappend srams [list [$inst getName] $inst] }
}
set srams [lsort -index 0 $srams]
if {[llength $srams] != 4} { error "floorplan: expected 4 SRAMs of $sram_master, found [llength $srams]" }
set sram_master_db [[lindex $srams 0 1] getMaster]
set sram_width [ord::dbu_to_microns [$sram_master_db getWidth]]
set sram_height [ord::dbu_to_microns [$sram_master_db getHeight]]
# The middle SRAMs stand a little apart, since each one's M4 supply bars run to its edge and
# would break spacing to the other's obstruction.
set column_width [expr {($core_width - 4 * $sram_width - $sram_gap) / 2}]
set sram_y [expr {$core_margin + round(($core_height - $sram_height) / 2 / $row_height) * $row_height}]
set sram_x0 $core_margin
set sram_x1 [expr {$sram_x0 + $sram_width + $column_width}]
set sram_x2 [expr {$sram_x1 + $sram_width + $sram_gap}]
set sram_x3 [expr {$sram_x2 + $sram_width + $column_width}]
set places [list \
    [list $sram_x0 $sram_west_orient] \
    [list $sram_x1 $sram_east_orient] \
    [list $sram_x2 $sram_west_orient] \
    [list $sram_x3 $sram_east_orient]]
foreach sram $srams place $places {
    lassign $place x orient
    set x [expr {round($x / $site_width) * $site_width}]
    place_macro -macro_name [lindex $sram 0] -location [list $x $sram_y] -orientation $orient
}
puts [format "floorplan: logic columns %.2f um wide" $column_width]

# Rows and taps
tapcell -tapcell_master $tap_cell -endcap_master $tap_cell -distance $tap_distance \
    -halo_width_x $sram_halo -halo_width_y $sram_halo

# Pins
# South: each port's ingress pins over its own quarter, in port order. North: scan inputs at the
# west end and scan outputs at the east end, so that chains hop short distances between
# partitions, each port's grant and departure pins over its quarter, and clock, reset and
# configuration in the middle, where the clock trunk comes down.
suppress_message PPL 70

proc spread_pins {names x_start x_end y} {
    set layer $::pin_layer
    set step [expr {($x_end - $x_start) / [llength $names]}]
    set x [expr {$x_start + $step / 2}]
    foreach name $names {
        set track [expr {0.012 + round(($x - 0.012) / 0.048) * 0.048}]
        place_pin -pin_name $name -layer $layer -location [list $track $y] -force_to_die_boundary
        set x [expr {$x + $step}]
    }
}

proc bits {name low count} {
    set names {}
    for {set bit $low} {$bit < $low + $count} {incr bit} { lappend names "$name\[$bit\]" }
    return $names
}

set quarter [expr {$die_width / 4}]
for {set port 0} {$port < 4} {incr port} {
    set south [concat [bits in_valid $port 1] [bits in_sop $port 1] [bits in_eop $port 1] \
        [bits in_data [expr {32 * $port}] 32] [bits in_ready $port 1] [bits in_credit $port 1]]
    spread_pins $south [expr {$port * $quarter + 1}] [expr {($port + 1) * $quarter - 1}] 0
}

set scan_width 5.0
set middle_width 14.0
set middle_start [expr {($die_width - $middle_width) / 2}]
set middle_end [expr {$middle_start + $middle_width}]
spread_pins [bits scan_in 0 8] 0.5 $scan_width $die_height
spread_pins [bits scan_out 0 8] [expr {$die_width - $scan_width}] [expr {$die_width - 0.5}] $die_height
spread_pins [concat rst [bits cfg_voq_limit 0 4] clk [bits cfg_voq_limit 4 3] scan_en] \
    $middle_start $middle_end $die_height
set west_step [expr {($middle_start - $scan_width) / 2}]
set east_step [expr {($die_width - $scan_width - $middle_end) / 2}]
set north_starts [list $scan_width [expr {$scan_width + $west_step}] $middle_end [expr {$middle_end + $east_step}]]
for {set port 0} {$port < 4} {incr port} {
    set north [concat [bits evt_drop $port 1] [bits req_vector [expr {16 * $port}] 16] \
        [bits gnt_valid $port 1] [bits gnt_port [expr {4 * $port}] 4] \
        [bits dep_valid $port 1] [bits dep_data [expr {32 * $port}] 32]]
    set start [lindex $north_starts $port]
    set step [expr {$port < 2 ? $west_step : $east_step}]
    spread_pins $north [expr {$start + 0.5}] [expr {$start + $step - 0.5}] $die_height
}

check_macros
check_constraints
write_stage 1_floorplan
