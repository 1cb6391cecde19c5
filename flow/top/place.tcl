# Placement of the plane top

source $::env(FLOW_DIR)/top/setup.tcl

read_stage 3_scan
set_dont_use $dont_use_cells
# The core reset and the grants leave the west column and the band's centre for loads up to 500 um
# away, so the router may copy late registers next to their far loads.
flow_hook register_copies
# SLVT is kept for the clock tree, so that the data cells stay far below the SLVT limit.
set_dont_use *_ASAP7_75t_SL
set block [ord::get_db_block]

# Crossbar register stages
# The input registers stand right above the partition pin that feeds them and the select registers
# in rows across their output's column, held there through global placement. Left free, the
# placer can lift whole stages of the crossbar against the register files, as in top-19, which
# doubled the departure wire and crowded the top rows.
# The lowest full rows from a height on. The short rows in the channels between partitions
# (under 100 um) are left out.
proc band_rows {from count} {
    set found {}
    foreach row [[ord::get_db_block] getRows] {
        set box [$row getBBox]
        if {[$box yMin] >= $from && [$box xMax] - [$box xMin] > 100000} {
            lappend found [list [$box yMin] $row]
        }
    }
    set found [lrange [lsort -integer -index 0 $found] 0 [expr {$count - 1}]]
    if {[llength $found] < $count} {
        error "place: fewer than $count full rows from y = [microns $from] um"
    }
    return $found
}

# Places each {target_x instance} pair at the free site nearest its target in the given rows and
# holds it there, keeping the given gap (in um) free on each side of every instance it places.
proc hold_in_rows {targets rows {gap 0.0}} {
    set block [ord::get_db_block]
    set taken {}
    foreach entry $rows {
        set y [lindex $entry 0]
        set spans {}
        foreach inst [$block getInsts] {
            if {[$inst getPlacementStatus] in {NONE UNPLACED}} continue
            set box [$inst getBBox]
            if {[$box yMin] <= $y && [$box yMax] > $y} {
                lappend spans [list [$box xMin] [$box xMax]]
            }
        }
        dict set taken $y $spans
    }
    # Site width (0.054 um)
    set site 54
    set gap [expr {round($gap * [$block getDbUnitsPerMicron] / $site) * $site}]
    set worst 0
    foreach entry [lsort -integer -index 0 $targets] {
        lassign $entry target inst
        set width [[$inst getMaster] getWidth]
        set best {}
        foreach row_entry $rows {
            lassign $row_entry y row
            set origin [[$row getBBox] xMin]
            set x [expr {$origin + round(($target - $width / 2.0 - $origin) / $site) * $site}]
            foreach direction {1 -1} {
                set candidate $x
                while 1 {
                    set clash 0
                    foreach span [dict get $taken $y] {
                        if {$candidate < [lindex $span 1] && [lindex $span 0] < $candidate + $width} {
                            set clash 1
                            break
                        }
                    }
                    if {!$clash} break
                    incr candidate [expr {$direction * $site}]
                }
                set cost [expr {abs($candidate + $width / 2 - $target) + ($y - [lindex $rows 0 0])}]
                if {$best eq "" || $cost < [lindex $best 0]} {
                    set best [list $cost $candidate $y $row]
                }
            }
        }
        lassign $best cost x y row
        $inst setOrient [$row getOrient]
        $inst setLocation $x $y
        $inst setPlacementStatus FIRM
        dict lappend taken $y [list [expr {$x - $gap}] [expr {$x + $width + $gap}]]
        set worst [expr {max($worst, $cost)}]
    }
    return $worst
}

# Partition pin behind a register's data input, through at most two gates (the valid bits pass
# their reset gate)
proc partition_source {inst} {
    set nets [list [[$inst findITerm D] getNet]]
    for {set level 0} {$level < 3} {incr level} {
        set inputs {}
        foreach net $nets {
            foreach pin [$net getITerms] {
                set master [[$pin getInst] getMaster]
                if {[$master getName] eq $::partition_master} {
                    return $pin
                }
                if {[$pin isOutputSignal] && ![$master isSequential]} {
                    foreach input [[$pin getInst] getITerms] {
                        if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
                            lappend inputs [$input getNet]
                        }
                    }
                }
            }
        }
        set nets $inputs
    }
    error "place: [$inst getName] has no partition pin at its input"
}

set partitions [instances_of $partition_master]
set band_bottom 0
foreach inst $partitions {
    set band_bottom [expr {max($band_bottom, [[$inst getBBox] yMax])}]
}

set targets {}
foreach inst [$block getInsts] {
    if {[string match {u_xbar.stage_*} [$inst getName]]} {
        set box [[partition_source $inst] getBBox]
        lappend targets [list [expr {([$box xMin] + [$box xMax]) / 2}] $inst]
    }
}
set input_bottom [expr {$band_bottom + round($input_register_offset * [$block getDbUnitsPerMicron])}]
set worst [hold_in_rows $targets [band_rows $input_bottom $input_register_rows] $input_register_gap]
puts [format "place: %d crossbar input registers held above their partition pins, at most %.1f um away" \
    [llength $targets] [microns $worst]]

set column_width [expr {[[[lindex $partitions 0] getMaster] getWidth] / 4.0}]
set targets {}
foreach inst [$block getInsts] {
    if {![regexp {^u_xbar\.selected_(data|valid)\\\[(\d+)\\\]} [$inst getName] -> field index]} continue
    set port [expr {$field eq "data" ? $index / 32 : $index}]
    set partition [lindex $partitions [expr {$port / 4}]]
    lappend targets [list [expr {round([[$partition getBBox] xMin] + ($port % 4 + 0.5) * $column_width)}] $inst]
}
set select_bottom [expr {$band_bottom + round($select_register_height * [$block getDbUnitsPerMicron])}]
set worst [hold_in_rows $targets [band_rows $select_bottom $select_register_rows]]
puts [format "place: %d crossbar select registers held in their output's column, at most %.1f um away" \
    [llength $targets] [microns $worst]]

# Global placement
# The top band is mostly wiring, so a low target density keeps the crossbar spread under its bus.
global_placement -timing_driven -density $place_density

# Scan chains
# Chain k leaves the east partition at u_pg3/scan_out[k] and ends at scan_out[k] on the west edge.
# On its way it takes the k-th band, north to south, of the top's clk_core scan flops and then of
# the clk_axi ones, each band from east to west, so that a chain crosses between the two related
# clocks once. SDFH has QN only, so every stage inverts the shifted data.
set domains {clk_core {} clk_axi {}}
foreach cell [get_cells -filter "ref_name =~ SDFHx*" *] {
    set clock [get_name [lindex [get_property [get_pins -of_objects $cell -filter "name == CLK"] clocks] 0]]
    if {![dict exists $domains $clock]} {
        error "scan: [get_full_name $cell] is clocked by '$clock', which no chain takes"
    }
    set inst [sta::sta_to_db_inst $cell]
    lassign [$inst getLocation] x y
    dict lappend domains $clock [list $inst $x $y]
}
set record [open $block_dir/scan_chains.txt w]
set tail_partition [$block findInst u_pg[expr {$partition_count - 1}]]
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set band {}
    dict for {clock flops} $domains {
        set total [llength $flops]
        set flops [lsort -integer -decreasing -index 2 $flops]
        set first [expr {$chain * $total / $scan_chains}]
        set last [expr {($chain + 1) * $total / $scan_chains - 1}]
        lappend band {*}[lsort -integer -decreasing -index 1 [lrange $flops $first $last]]
    }

    set tail [$tail_partition findITerm "scan_out\[$chain\]"]
    set net [$tail getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block scan_chain_${chain}_head]
        $tail connect $net
    }
    set index 0
    foreach flop $band {
        set inst [lindex $flop 0]
        [$inst findITerm SI] connect $net
        puts $record "$chain $index [$inst getName]"
        incr index
        set output [$inst findITerm QN]
        set net [$output getNet]
        if {$net eq "NULL"} {
            set net [odb::dbNet_create $block scan_chain_${chain}_$index]
            $output connect $net
        }
    }

    # The RTL ties the scan outputs low, so the tie cell goes once nothing else reads it.
    set port [$block findBTerm "scan_out\[$chain\]"]
    set tie_net [$port getNet]
    $port disconnect
    if {$tie_net ne "NULL" && ![llength [$tie_net getBTerms]]} {
        set readers 0
        foreach iterm [$tie_net getITerms] {
            if {[$iterm isInputSignal]} {
                incr readers
            }
        }
        if {!$readers} {
            foreach iterm [$tie_net getITerms] {
                odb::dbInst_destroy [$iterm getInst]
            }
            odb::dbNet_destroy $tie_net
        }
    }
    $port connect $net
    puts "scan: chain $chain holds $index of the top's flops after the partitions' chains"
}
close $record

# Port buffers
# buffer_ports leaves out inputs under case analysis, so the test controls and the test clock get
# theirs by hand.
buffer_ports -inputs -outputs -buffer_cell $port_buffer
foreach name {test_mode scan_en test_clk} {
    set net [[$block findBTerm $name] getNet]
    insert_buffer -net [$net getName] -buffer_cell $port_buffer \
        -buffer_name ${name}_port_buffer -net_name ${name}_buffered
}

# The repairs may take a port buffer away as a buffer of no use, and sign-off wants one on every
# switching port (top-18 lost those of axi_wdata[13], axi_wdata[8] and axi_wstrb[0]).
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
puts "place: [llength $port_buffers] port buffers kept"
global_placement -incremental -timing_driven -density $place_density
global_connect

# The crossbar stages are free again for the repairs and the legal placement, which may size them
# and move them by a few sites.
foreach inst [$block getInsts] {
    if {[string match {u_xbar.s*} [$inst getName]] && [$inst getPlacementStatus] eq "FIRM"} {
        $inst setPlacementStatus PLACED
    }
}

# Repair and legal placement
# Case analysis holds the test controls constant, and the repair then passes over their nets and
# leaves slow edges on them, which the slew limit still counts. They are repaired without it.
estimate_parasitics -placement
set test_controls [get_ports {test_mode scan_en test_clk}]
unset_case_analysis $test_controls
repair_design
set_case_analysis 0 $test_controls
repair_timing -setup
detailed_placement
improve_placement
check_placement
estimate_parasitics -placement

check_macros
check_supplies
check_top_constraints
report_stage 4_place
write_stage 4_place
