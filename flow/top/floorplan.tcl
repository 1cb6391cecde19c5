# Floorplan of the plane top

source $::env(FLOW_DIR)/top/setup.tcl

read_physical_views
read_verilog $block_dir/synth/synth.v
link_design $design
read_sdc $sdc_file
source $platform/setRC.tcl
flow_hook after_sdc

# Outline
# Macros sit on a 0.192 um grid, the common pitch of M4 to M7, so that their pins meet the top's tracks.
initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
source $platform/openRoad/make_tracks.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]
set core [$block getCoreArea]
set core_top [microns [$core yMax]]
set core_east [microns [$core xMax]]

# Partition geometry
# A row along the south edge, east of the west column, with equal channels. A strip of rows under
# them holds the ingress port buffers right above their pins.
set partitions [instances_of $partition_master]
if {[llength $partitions] != $partition_count} {
    error "floorplan: expected $partition_count partitions, found [llength $partitions]"
}
set partition_width [microns [[[lindex $partitions 0] getMaster] getWidth]]
set partition_height [microns [[[lindex $partitions 0] getMaster] getHeight]]
set channel [snap [expr {($core_east - $column_width - $partition_count * $partition_width) / ($partition_count - 1)}] $macro_grid]
if {$channel > $channel_limit || $channel < 2 * $macro_halo_x} {
    error "floorplan: a channel of $channel um between partitions is outside [expr {2 * $macro_halo_x}] to $channel_limit um"
}
set partition_y [expr {[snap [expr {$core_margin + $buffer_rows * 0.27 + $macro_halo_y}] $macro_grid] + $macro_grid}]
set band_bottom [expr {$partition_y + $partition_height}]

# PLL
# Its halo reaches the west edge, so that its supply straps stay short, and it stands at the height
# of the clock trunk in the top band.
set pll [[ord::get_db_block] findInst $pll_instance]
set pll_width [microns [[$pll getMaster] getWidth]]
set pll_height [microns [[$pll getMaster] getHeight]]
set pll_x [expr {[snap $pll_halo $macro_grid] + $macro_grid}]
set pll_y [snap [expr {($band_bottom + $core_top - $pll_height) / 2}] $macro_grid]
place_macro -macro_name $pll_instance -location [list $pll_x $pll_y] -orientation R0 -exact
$pll setPlacementStatus FIRM

# PLL keep-out
# No rows within the halo, so that neither taps nor logic can land there, and a hard blockage as well.
# The rows are cut while the PLL is the only macro placed, since the halo is wider than the channels.
set keepout [list [expr {$pll_x - $pll_halo}] [expr {$pll_y - $pll_halo}] \
    [expr {$pll_x + $pll_width + $pll_halo}] [expr {$pll_y + $pll_height + $pll_halo}]]
cut_rows -halo_width_x $pll_halo -halo_width_y $pll_halo
create_blockage -region $keepout

# Only the PLL's own nets may enter its halo. Its west, north and south strips take no signal
# wire, and the east strip, which its pins face, takes only horizontal ones. A wire can then cross
# that strip only to end on a PLL pin, because the PLL's obstruction covers M1 to M7.
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]
lassign [lmap value $keepout { expr {round($value * $dbu)} }] keep_x0 keep_y0 keep_x1 keep_y1
set body [$pll getBBox]
set strips [list \
    [list $keep_x0 $keep_y0 [$body xMin] $keep_y1] \
    [list $keep_x0 [$body yMax] $keep_x1 $keep_y1] \
    [list $keep_x0 $keep_y0 $keep_x1 [$body yMin]]]
foreach layer {M1 M2 M3 M4 M5 M6 M7} {
    foreach strip $strips {
        odb::dbObstruction_create $block [$tech findLayer $layer] {*}$strip
    }
}
foreach layer {M1 M3 M5 M7} {
    odb::dbObstruction_create $block [$tech findLayer $layer] [$body xMax] [$body yMin] $keep_x1 [$body yMax]
}

# Partitions
set partition_x {}
set index 0
foreach inst $partitions {
    set x [snap [expr {$core_east - $partition_width - ($partition_count - 1 - $index) * ($partition_width + $channel)}] $macro_grid]
    lappend partition_x $x
    place_macro -macro_name [$inst getName] -location [list $x $partition_y] -orientation R0 -exact
    $inst setPlacementStatus FIRM
    incr index
}
puts [format "floorplan: partitions at x = %s, y = %.3f, channels %.3f um, top band %.2f um high" \
    $partition_x $partition_y $channel [expr {$core_top - $band_bottom}]]

# Register files
# One per output along the north edge, at the east end of its own port's column with its pins
# facing west to its egress logic. The port number is the first number in the instance name.
set port_width [expr {$partition_width / 4}]
set register_files [instances_of $register_file_master]
if {[llength $register_files] != 16} {
    error "floorplan: expected 16 register files, found [llength $register_files]"
}
set file_width [microns [[[lindex $register_files 0] getMaster] getWidth]]
set file_height [microns [[[lindex $register_files 0] getMaster] getHeight]]
set file_y [snap [expr {$core_top - $file_height}] $macro_grid]
set ports_seen {}
foreach inst $register_files {
    if {![regexp {(\d+)} [$inst getName] -> port]} {
        error "floorplan: no port number in [$inst getName]"
    }
    set port [scan $port %d]
    lappend ports_seen $port
    set column_east [expr {[lindex $partition_x [expr {$port / 4}]] + ($port % 4 + 1) * $port_width}]
    set x [snap [expr {$column_east - $file_width - $register_file_gap}] $macro_grid]
    place_macro -macro_name [$inst getName] -location [list $x $file_y] -orientation R0 -exact
    $inst setPlacementStatus FIRM
}
set ports_seen [lsort -unique -integer $ports_seen]
if {[llength $ports_seen] != 16 || [lindex $ports_seen 0] != 0 || [lindex $ports_seen end] != 15} {
    error "floorplan: register files are not one per port: $ports_seen"
}

# Channel above the partitions
# The band's lowest rows carry the east-west traffic of the south half and the wires of the
# partitions' north pins. No cell stands in them: the placer had put the scheduler's request
# registers and the repairs' repeaters there, and the global route ran over capacity on M4 in
# those rows (top-29). The rows that start within the channel lose their part above the
# partitions, before taps and end caps are placed.
set dbu [$block getDbUnitsPerMicron]
set channel_west [expr {round([lindex $partition_x 0] * $dbu)}]
set channel_east [expr {round(([lindex $partition_x end] + $partition_width) * $dbu)}]
set channel_bottom [expr {round($band_bottom * $dbu)}]
set channel_top [expr {round(($band_bottom + $band_channel) * $dbu)}]
set cut 0
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] < $channel_bottom || [$box yMin] >= $channel_top} continue
    if {[$box xMax] <= $channel_west || [$box xMin] >= $channel_east} continue
    set site [$row getSite]
    set pitch [$row getSpacing]
    set name [$row getName]
    set orient [$row getOrient]
    set direction [$row getDirection]
    lassign [$row getOrigin] x y
    set x_end [$box xMax]
    odb::dbRow_destroy $row
    # The part west of the channel, in whole sites
    set west_sites [expr {($channel_west - $x) / $pitch}]
    if {$west_sites > 0} {
        odb::dbRow_create $block ${name}_west $site $x $y $orient $direction $west_sites $pitch
    }
    # The part east of it
    set east_x [expr {$x + (($channel_east - $x + $pitch - 1) / $pitch) * $pitch}]
    set east_sites [expr {($x_end - $east_x) / $pitch}]
    if {$east_sites > 0} {
        odb::dbRow_create $block ${name}_east $site $east_x $y $orient $direction $east_sites $pitch
    }
    incr cut
}
if {!$cut} { error "floorplan: no row lies in the channel above the partitions" }
puts [format "floorplan: %d rows cut, no cells from %.3f to %.3f um above the partitions" $cut \
    $band_bottom [expr {$band_bottom + $band_channel}]]

# Rows, end caps and taps
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
    -halo_width_x $macro_halo_x -halo_width_y $macro_halo_y

# Ingress pins
# Each pin stands right below the partition pin that its net reaches, so the wire is a short
# vertical one across the buffer strip.
set ingress 0
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {![string match in_* $name]} continue
    set target {}
    foreach iterm [[$bterm getNet] getITerms] {
        if {[[[$iterm getInst] getMaster] getName] eq $partition_master} {
            set target $iterm
        }
    }
    if {$target eq ""} {
        error "floorplan: $name reaches no partition pin"
    }
    set x [microns [expr {([[$target getBBox] xMin] + [[$target getBBox] xMax]) / 2}]]
    place_pin -pin_name $name -layer $edge_pin_layer -location [list $x 0] -force_to_die_boundary
    incr ingress
}

# Egress pins
# In port order along the north edge, each port's pins spread across its own column.
for {set port 0} {$port < 16} {incr port} {
    set names [list eg_valid\[$port\] eg_sop\[$port\] eg_eop\[$port\]]
    for {set bit 0} {$bit < 32} {incr bit} {
        lappend names eg_data\[[expr {32 * $port + $bit}]\]
    }
    lappend names eg_ready\[$port\] eg_credit\[$port\]
    set column_west [expr {[lindex $partition_x [expr {$port / 4}]] + ($port % 4) * $port_width}]
    set step [snap [expr {($port_width - 2.0) / [llength $names]}] 0.048]
    set x [expr {[snap [expr {$column_west + 1.0}] 0.048] + 0.012}]
    foreach name $names {
        place_pin -pin_name $name -layer $edge_pin_layer -location [list $x $die_height] -force_to_die_boundary
        set x [expr {$x + $step}]
    }
}

# West pins
# Clocks first, just south of the PLL keep-out, then resets, test and the AXI channels southward.
set west {ref_clk link_clk axi_clk test_clk rst_n rst_axi_n test_mode scan_en}
for {set k 0} {$k < 8} {incr k} {
    lappend west scan_in\[$k\] scan_out\[$k\]
}
lappend west axi_awvalid axi_awready
for {set k 0} {$k < 12} {incr k} {
    lappend west axi_awaddr\[$k\]
}
lappend west axi_wvalid axi_wready
for {set k 0} {$k < 32} {incr k} {
    lappend west axi_wdata\[$k\]
}
for {set k 0} {$k < 4} {incr k} {
    lappend west axi_wstrb\[$k\]
}
lappend west axi_bvalid axi_bready axi_bresp\[0\] axi_bresp\[1\] axi_arvalid axi_arready
for {set k 0} {$k < 12} {incr k} {
    lappend west axi_araddr\[$k\]
}
lappend west axi_rvalid axi_rready axi_rresp\[0\] axi_rresp\[1\]
for {set k 0} {$k < 32} {incr k} {
    lappend west axi_rdata\[$k\]
}
set y [expr {[snap [expr {[lindex $keepout 1] - 4.0}] 0.048] + 0.012}]
foreach name $west {
    place_pin -pin_name $name -layer $west_pin_layer -location [list 0 $y] -force_to_die_boundary
    set y [expr {$y - $west_pin_pitch}]
}

# Every port placed
foreach bterm [$block getBTerms] {
    set pins [$bterm getBPins]
    if {![llength $pins] || [[lindex $pins 0] getPlacementStatus] eq "NONE"} {
        error "floorplan: port [$bterm getName] has no place"
    }
}
puts "floorplan: $ingress ingress pins over their partition pins"

check_macros
report_stage 1_floorplan
write_stage 1_floorplan
