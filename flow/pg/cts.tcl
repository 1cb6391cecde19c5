# Port group clock tree, then setup and hold repair on the propagated clock

source $::env(FLOW_DIR)/common/setup.tcl
source $::env(FLOW_DIR)/common/checks.tcl
source $::env(FLOW_DIR)/common/scan.tcl
source $::env(FLOW_DIR)/common/clock_gates.tcl
source $::env(FLOW_DIR)/pg/settings.tcl

read_stage 4_place
set_dont_use $dont_use_cells

# SRAM clock pins
# The tree builder would put the SRAMs on a macro tree of their own, clocked well before the
# flops. They are taken off the clock net here and joined to the tree afterwards, one level
# above the leaves: a leaf that also drove an SRAM pin gave its flops slow edges, and the
# earlier clock eases hold at the SRAM's inputs, whose hold time is long.
set block [ord::get_db_block]
set srams {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $sram_master} continue
    lappend srams $inst
    [$inst findITerm clk] disconnect
}

# Clock trunk
# The clock enters at the middle of the north edge, and a tree rooted there clocked the south
# half up to 30 ps late once routed. Two trunk buffers, one in the middle of each logic
# column, root the trees of the west and east halves at the same distance from every corner.
set clock_net [[$block findBTerm clk] getNet]
set core [$block getCoreArea]
set middle_x [expr {([$core xMin] + [$core xMax]) / 2}]
set middle_y [expr {([$core yMin] + [$core yMax]) / 2}]
set srams_by_x [lsort -integer -index 0 [lmap sram $srams { list [[$sram getBBox] xMin] $sram }]]
set columns {}
foreach {west east} [lmap pair $srams_by_x {lindex $pair 1}] {
    lappend columns [expr {([[$west getBBox] xMax] + [[$east getBBox] xMin]) / 2}]
}
set trunk_nets {}
set trunk_names {}
foreach side {west east} column_x $columns {
    set trunk [odb::dbInst_create $block [[ord::get_db] findMaster $clock_root_buffer] clock_trunk_buffer_$side]
    set net [odb::dbNet_create $block clock_trunk_$side]
    $net setSigType CLOCK
    [$trunk findITerm Y] connect $net
    $trunk setLocation [expr {int($column_x)}] [expr {int($middle_y)}]
    $trunk setPlacementStatus PLACED
    dict set trunk_nets $side $net
    lappend trunk_names clock_trunk_$side
}
foreach iterm [$clock_net getITerms] {
    lassign [[$iterm getInst] getLocation] x y
    $iterm disconnect
    $iterm connect [dict get $trunk_nets [expr {$x < $middle_x ? "west" : "east"}]]
}
foreach side {west east} {
    [[$block findInst clock_trunk_buffer_$side] findITerm A] connect $clock_net
}
detailed_placement

set cts_options {}
flow_hook cts_options
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer -clk_nets $trunk_names \
    -sink_clustering_size 24 -sink_clustering_max_diameter 40 {*}$cts_options

foreach sram $srams {
    lassign [[$sram findITerm clk] getAvgXY] found x y
    set nearest ""
    set distance inf
    foreach net [$block getNets] {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} continue
        if {![string match BUF*_ASAP7_75t_SL [[[$driver getInst] getMaster] getName]]} continue
        set leaf 0
        foreach load [$net getITerms] {
            if {[string match SDFH* [[[$load getInst] getMaster] getName]] && [[$load getMTerm] getName] eq "CLK"} {
                set leaf 1
                break
            }
        }
        if {!$leaf} continue
        lassign [[$driver getInst] getLocation] bx by
        set gap [expr {abs($bx - $x) + abs($by - $y)}]
        if {$gap < $distance} {
            set distance $gap
            set nearest [[[$driver getInst] findITerm A] getNet]
        }
    }
    if {$nearest eq ""} { error "cts: no branch of the register tree near [$sram getName]" }
    [$sram findITerm clk] connect $nearest
    puts "cts: [$sram getName] clocked from [$nearest getName]"
}

# Port budgets now count from the tree's mean arrival, so the constraints are read again.
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
flow_hook after_sdc

# Trunk balance
# The tree builder balances each trunk's tree on its own, and in pg-05 the registers behind the
# west trunk were clocked about 20 ps after those behind the east one at SS (13 ps at FF). Every
# interface spans both halves, so that difference went straight into the port-register spread.
# Clock buffers in series ahead of the earlier trunk's buffer make it up, on placement estimates.
proc registers_behind {inst} {
    set found {}
    set insts [list $inst]
    while {[llength $insts]} {
        set insts [lassign $insts inst]
        set output [$inst findITerm [expr {[is_clock_gate $inst] ? "GCLK" : "Y"}]]
        set net [$output getNet]
        if {$net eq "NULL"} continue
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set load [$iterm getInst]
            if {[string match BUF* [[$load getMaster] getName]] || [is_clock_gate $load]} {
                lappend insts $load
            } else {
                lappend found [string map {\\ ""} [$load getName]]
            }
        }
    }
    return $found
}

proc trunk_means {} {
    set block [ord::get_db_block]
    set arrivals [dict get [::clock_arrival::sinks [lindex [all_clocks] 0]] SS]
    set by_cell {}
    dict for {pin time} $arrivals {
        set name [get_full_name $pin]
        dict set by_cell [string range $name 0 [string last / $name]-1] $time
    }
    set means {}
    foreach side {west east} {
        set times {}
        foreach cell [registers_behind [$block findInst clock_trunk_buffer_$side]] {
            if {[dict exists $by_cell $cell]} { lappend times [dict get $by_cell $cell] }
        }
        dict set means $side [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    }
    return $means
}

source /opt/signoff/sdc.tcl
estimate_parasitics -placement
set trunk_delays 0
while 1 {
    set means [trunk_means]
    set gap [expr {[dict get $means west] - [dict get $means east]}]
    puts [format "cts: trunk means at SS west %.1f ps, east %.1f ps" [dict get $means west] [dict get $means east]]
    if {abs($gap) <= $trunk_balance_ps} break
    if {$trunk_delays == 6} {
        error "cts: six delay buffers leave the trunks [format %.1f $gap] ps apart"
    }
    set early [expr {$gap > 0 ? "east" : "west"}]
    insert_buffer -load_pins [list clock_trunk_buffer_$early/A] -buffer_cell $clock_delay_buffer \
        -buffer_name trunk_delay_$early -net_name trunk_delay_$early
    incr trunk_delays
    estimate_parasitics -placement
}
detailed_placement
estimate_parasitics -placement
puts "cts: $trunk_delays delay buffers balance the trunks"

# Scan chains by clock leaf
# The chains were stitched by placement before the tree existed. Each is stitched again so that
# flops on one leaf or behind one gate follow each other, which spares most shift hold buffers.
# The placement-stage record stays for the floorplan check.
file copy -force $block_dir/scan_chains.txt $block_dir/scan_chains_leaf.txt
order_scan_chains_by_leaf scan_out $block_dir/scan_chains_leaf.txt

set_dont_use *_ASAP7_75t_SL

estimate_parasitics -placement
repair_timing -setup
# Only the ends that miss the margin are padded, and only up to it.
set hold_options {}
flow_hook hold_options
# Hold is padded with the kit's delay cells, which the general list bars. The SRAMs' 50 ps hold
# took two to four buffers an input without them.
unset_dont_use $hold_delay_cells
repair_timing -hold -hold_margin $hold_margin {*}$hold_options
set_dont_use $hold_delay_cells
detailed_placement
check_placement
global_connect
estimate_parasitics -placement

report_clock_latency -digits 1
report_clock_skew -digits 1
check_clock_gates $block_dir/clock_gates.txt
check_macros
check_supplies
check_constraints
report_stage 5_cts
write_stage 5_cts
