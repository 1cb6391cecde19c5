# Power grid of the plane top

source $::env(FLOW_DIR)/top/setup.tcl
source $::env(FLOW_DIR)/common/pdn_shapes.tcl

read_stage 1_floorplan

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]

# Supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDDA -inst_pattern $pll_instance -pin_pattern {^VDDA$} -power
add_global_connection -net VSSA -inst_pattern $pll_instance -pin_pattern {^VSSA$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# PLL keep-out
# The core grid must stay off the PLL, its halo and the path of its supply to the west edge, so that
# area gets routing blockages on every layer while the grid is built. They go again afterwards.
# Above the rails they reach 1 um beyond the halo, so that strap ends keep their spacing to the
# halo's own routing blockages.
set pll [$block findInst $pll_instance]
set pll_box [$pll getBBox]
set blockages {}
foreach {layers margin} {{M1 M2} 0.0 {M5 M6 M7 M8 M9} 1.0} {
    set halo [expr {round(($pll_halo + $margin) * $dbu)}]
    set keepout [list 0 [expr {[$pll_box yMin] - $halo}] [expr {[$pll_box xMax] + $halo}] [expr {[$pll_box yMax] + $halo}]]
    foreach layer $layers {
        lappend blockages [odb::dbObstruction_create $block [$tech findLayer $layer] {*}$keepout]
    }
}

# Core grid
# Rails on M1 and M2, M5 and M6 straps as in the partitions, M7 links and an M8/M9 mesh under the
# bumps. The M9 straps are the grid's pins.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width $rail_width -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -pitch $rail_pitch -offset 0 -followpins
foreach {layer strap} [list M5 $strap_m5 M6 $strap_m6 M7 $strap_m7 M8 $strap_m8 M9 $strap_m9] {
    lassign $strap width spacing pitch offset
    add_pdn_stripe -grid core -layer $layer -width $width -spacing $spacing -pitch $pitch -offset $offset
}
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# Default V6 cuts stand closer than the deck allows.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
# Default V8 cuts break the GDS rules.
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Partitions
# Their supply pins are M6 straps, joined from the M7 links above.
define_pdn_grid -name partitions -voltage_domains CORE -macro -cells $partition_master
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch 0.078

# Register files
# Their supply pins are M4 bars. M5 straps over each macro join them to the core's M6 straps.
define_pdn_grid -name register_files -voltage_domains CORE -macro -cells $register_file_master \
    -halo [list $macro_halo_x $macro_halo_y $macro_halo_x $macro_halo_y]
lassign $register_file_strap_m5 width spacing pitch offset
add_pdn_stripe -grid register_files -layer M5 -width $width -spacing $spacing -pitch $pitch -offset $offset
add_pdn_connect -grid register_files -layers {M4 M5}
add_pdn_connect -grid register_files -layers {M5 M6}

pdngen

foreach blockage $blockages {
    odb::dbObstruction_destroy $blockage
}
grow_short_supply_pads M3 0.038

# PLL supply
# VDDA and VSSA run from their own west pins to the PLL's west pins on the pins' own layer and
# touch nothing of the core grid. Each strap is as wide as the layer allows, and a strap of the
# same width on the layer above runs over it, joined by a via array, to halve the analog rail's drop.
set strap_half [expr {round($analog_strap_width / 2 * $dbu)}]
set via_pitch [expr {round(0.228 * $dbu)}]
set via_margin [expr {round(0.2 * $dbu)}]
foreach {net_name kind} {VDDA POWER VSSA GROUND} {
    set net [$block findNet $net_name]
    $net setSpecial
    $net setSigType $kind
    set iterm [$pll findITerm $net_name]
    set layer [[lindex [[lindex [[$iterm getMTerm] getMPins] 0] getGeometry] 0] getTechLayer]
    set upper [[$layer getUpperLayer] getUpperLayer]
    set pin_box [$iterm getBBox]
    set centre [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
    set y0 [expr {$centre - $strap_half}]
    set y1 [expr {$centre + $strap_half}]
    set wire [odb::dbSWire_create $net ROUTED]
    odb::dbSBox_create $wire $layer 0 $y0 [$pin_box xMax] $y1 STRIPE
    odb::dbSBox_create $wire $upper 0 $y0 [$pin_box xMax] $y1 STRIPE
    set via [$tech findVia VIA[string index [$layer getName] 1][string index [$upper getName] 1]]
    for {set x [expr {$via_margin}]} {$x < [$pin_box xMax] - $via_margin} {incr x $via_pitch} {
        for {set y [expr {$y0 + $via_margin}]} {$y < $y1 - $via_margin} {incr y $via_pitch} {
            odb::dbSBox_create $wire $via $x $y STRIPE
        }
    }
    set bterm [odb::dbBTerm_create $net $net_name]
    $bterm setSigType $kind
    $bterm setIoType INOUT
    set bpin [odb::dbBPin_create $bterm]
    odb::dbBox_create $bpin $layer 0 $y0 [expr {2 * $dbu}] $y1
    $bpin setPlacementStatus FIRM
}

enclose_supply_cuts

# Bump feed points
# Bumps stand on a 36 um grid, VDD and VSS alternating like a chessboard, each with a 16 um pad.
# Every M9 strap of the bump's net under its pad is fed at three points along the pad, 6 um apart.
# The list is written for the sign-off configuration's power sources.
set pitch [expr {round($bump_pitch * $dbu)}]
set pad_half [expr {round($bump_pad / 2 * $dbu)}]
set die [$block getDieArea]
set m9_straps {VDD {} VSS {}}
foreach net_name {VDD VSS} {
    foreach swire [[$block findNet $net_name] getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia] && [[$box getTechLayer] getName] eq "M9"} {
                dict lappend m9_straps $net_name [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
    }
}
set sources {VDD {} VSS {}}
for {set column 0} {($column + 0.5) * $pitch < [$die xMax]} {incr column} {
    for {set row 0} {($row + 0.5) * $pitch < [$die yMax]} {incr row} {
        set net_name [lindex {VDD VSS} [expr {($column + $row) % 2}]]
        set x [expr {round(($column + 0.5) * $pitch)}]
        set y [expr {round(($row + 0.5) * $pitch)}]
        foreach strap [dict get $m9_straps $net_name] {
            lassign $strap x0 y0 x1 y1
            if {$x1 <= $x - $pad_half || $x0 >= $x + $pad_half} continue
            foreach offset {-6.0 0.0 6.0} {
                set point_y [expr {$y + round($offset * $dbu)}]
                if {$y0 <= $point_y && $point_y <= $y1} {
                    dict lappend sources $net_name [list [expr {($x0 + $x1) / 2}] $point_y]
                }
            }
        }
    }
}
set channel [open $block_dir/power_sources.toml w]
puts $channel "# Written by flow/top/pdn.tcl"
dict for {net_name points} $sources {
    set entries [lmap point $points {
        format {["M9", %.3f, %.3f]} [microns [lindex $point 0]] [microns [lindex $point 1]]
    }]
    puts $channel "sources.$net_name = \[\n  [join $entries ",\n  "],\n\]"
    puts "pdn: [llength $points] bump feed points on $net_name"
}
foreach net_name {VDDA VSSA} {
    set box [lindex [[lindex [[$block findBTerm $net_name] getBPins] 0] getBoxes] 0]
    puts $channel [format {sources.%s = [["%s", %.3f, %.3f]]} $net_name [[$box getTechLayer] getName] \
        [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}
close $channel

foreach net_name {VDD VSS VDDA VSSA} {
    check_power_grid -net $net_name
}
check_supplies
write_stage 2_pdn
