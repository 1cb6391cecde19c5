# Clock tree of the plane top

source $::env(FLOW_DIR)/top/setup.tcl
source $::env(FLOW_DIR)/common/clock_gates.tcl

read_stage 4_place
set_dont_use $dont_use_cells

# Clock wires
# The trunk crosses the top band, so its wires are estimated on M6 rather than the platform's
# average, which is far more resistive.
set_wire_rc -clock -layer M6

# Clock gates by place
copy_clock_gates_by_place $clock_gate_span $clock_gate_min_sinks
detailed_placement

# Tree
# Low-Vt buffers throughout, so that the trunk to the east partition stays inside its share. The
# partitions' own insertion delay comes from their timing views, and the tree balances the top's
# flops to the partitions' flops behind it.
set cts_options {}
flow_hook cts_options
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer \
    -sink_clustering_size 24 -sink_clustering_max_diameter 40 -apply_ndr half {*}$cts_options

# Divider
# The divide-by-2 flop is clock generation, not a sink to balance. It is moved from its leaf to the
# root net behind the core clock mux, so that clk_axi starts early and its own tree stays short.
set root_net [get_nets -of_objects [clock_mux_output u_ctrl.u_clocks.u_mux_core]]
set divider [sta::sta_to_db_inst [get_cells *clk_axi_div*]]
set divider_clock [$divider findITerm CLK]
$divider_clock disconnect
$divider_clock connect [sta::sta_to_db_net $root_net]

# Register file clocks
# The tree puts each register file clock pin on a leaf of its own, hung on the branch that also
# clocks the egress registers writing the file, so the file's 50 ps hold sees those registers'
# clock plus a few picoseconds, and nearly every input needed hold cells. Each such leaf is later
# hung from a net up to register_file_lift levels higher, so that the file is clocked ahead of
# the registers that write it. Here the nets above each leaf are collected, up to the first cell
# that is no clock buffer, so that no file is hung above a clock gate or the clock muxes.
set lifted {}
foreach file [instances_of $register_file_master] {
    set leaves {}
    foreach pin_name {wclk rclk} {
        set leaf [[[$file findITerm $pin_name] getNet] getFirstOutput]
        if {$leaf ni $leaves} {
            lappend leaves $leaf
        }
    }
    foreach leaf $leaves {
        set leaf_cell [$leaf getInst]
        foreach iterm [[$leaf getNet] getITerms] {
            if {[$iterm isInputSignal] && [$iterm getInst] ne $file} {
                error "cts: [$leaf_cell getName] clocks [[$iterm getInst] getName] as well as [$file getName]"
            }
        }
        set leaf_input [$leaf_cell findITerm A]
        set net [$leaf_input getNet]
        set nets [list $net]
        for {set level 0} {$level < $register_file_lift} {incr level} {
            set branch [[$net getFirstOutput] getInst]
            if {![string match BUF* [[$branch getMaster] getName]]} break
            set net [[$branch findITerm A] getNet]
            lappend nets $net
        }
        set clock_pins {}
        foreach iterm [[$leaf getNet] getITerms] {
            if {[$iterm getInst] eq $file} {
                lappend clock_pins [get_pins -of_objects [sta::db_inst_to_sta $file] \
                    -filter "lib_pin_name == [[$iterm getMTerm] getName]"]
            }
        }
        lappend lifted [list $leaf_input $nets $clock_pins]
    }
}

# Divider path flavour
# clk_axi passes the divider flop, an inverter and the mux gate. In the regular flavour these slow
# down at SS far more than the low-Vt tree of clk_core, so the two related clocks would swap order
# between SS and FF (clk_axi 82 ps late at SS and 67 ps early at FF in top-11). They are given the
# tree's flavour.
set divider_path [list $divider [sta::sta_to_db_inst [get_cells -of_objects [clock_mux_output u_ctrl.u_clocks.u_mux_axi]]]]
foreach iterm [[[$divider findITerm QN] getNet] getITerms] {
    if {[$iterm isInputSignal] && [string match INV* [[[$iterm getInst] getMaster] getName]]} {
        lappend divider_path [$iterm getInst]
    }
}
foreach inst $divider_path {
    set flavoured [regsub {_(R|L)$} [[$inst getMaster] getName] _SL]
    $inst swapMaster [[ord::get_db] findMaster $flavoured]
}

# Port budgets now count from the tree's mean arrival, so the constraints are read again.
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
flow_hook after_sdc
estimate_parasitics -placement

# Register file lead
# A file hung high can stand so far ahead of the top's latest register that the pair breaks the
# plane's skew limit, so each leaf takes the earliest of its steps that keeps its file within
# register_file_skew of that register on placement estimates.
proc latest_top_register {} {
    set latest 0.0
    foreach pin [all_registers -clock clk_core -clock_pins] {
        set name [get_full_name $pin]
        if {[string match u_pg?/* $name] || [string match *clk_axi_div* $name]} continue
        if {[get_property [get_cells -of_objects $pin] ref_name] eq $::register_file_master} continue
        set arrival [get_property $pin arrival_max_rise]
        if {[string is double -strict $arrival] && $arrival > $latest} {
            set latest $arrival
        }
    }
    return $latest
}

proc earliest_pin {pins} {
    set earliest {}
    foreach pin $pins {
        set arrival [get_property $pin arrival_max_rise]
        if {$earliest eq {} || $arrival < $earliest} {
            set earliest $arrival
        }
    }
    return $earliest
}

proc file_lead {record} {
    expr {[latest_top_register] - [earliest_pin [lindex $record 2]]}
}

# A leaf's steps, from the earliest clock down, are each level from the highest, through one to
# register_file_delays delay buffers, and last the leaf's own branch. Levels are a whole buffer
# stage apart, up to 60 ps at the top's upper levels, and the delay buffers fill the gaps. The
# first buffer stands beside the driver of the level's net and drives the wire to the file, since
# that wire on the net itself would make every register under the net later.
proc file_steps {record} {
    set steps {}
    for {set level [expr {[llength [lindex $record 1]] - 1}]} {$level > 0} {incr level -1} {
        for {set delays 1} {$delays <= $::register_file_delays} {incr delays} {
            lappend steps [list $level $delays]
        }
    }
    lappend steps {0 0}
    return $steps
}

proc hang_file {record step} {
    lassign $record leaf_input nets
    lassign $step level delays
    set block [ord::get_db_block]
    set net [$leaf_input getNet]
    while {[string match file_clock_delay* [[[$net getFirstOutput] getInst] getName]]} {
        set buffer [[$net getFirstOutput] getInst]
        set upper [[$buffer findITerm A] getNet]
        $leaf_input disconnect
        odb::dbInst_destroy $buffer
        odb::dbNet_destroy $net
        set net $upper
    }
    $leaf_input disconnect
    set net [lindex $nets $level]
    set master [[ord::get_db] findMaster $::clock_delay_buffer]
    for {set index 0} {$index < $delays} {incr index} {
        if {$index == 0} {
            lassign [[[$net getFirstOutput] getInst] getLocation] x y
        } else {
            lassign [[$leaf_input getInst] getLocation] x y
        }
        set rule [$net getNonDefaultRule]
        set buffer [odb::dbInst_create $block $master file_clock_delay_$::file_delay_count]
        [$buffer findITerm A] connect $net
        set net [odb::dbNet_create $block file_clock_$::file_delay_count]
        incr ::file_delay_count
        $net setSigType CLOCK
        if {$rule ne "NULL"} {
            $net setNonDefaultRule $rule
        }
        [$buffer findITerm Y] connect $net
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
    }
    $leaf_input connect $net
    estimate_parasitics -placement
}

# Each leaf's step is settled in passes, because moving one leaf changes the load, and so the
# arrival, of every sink under the nets it leaves and joins. A pass first moves every file that
# stands too far ahead down its steps, then tries each leaf one step up again, the least ahead
# first, and keeps the move only if that file stays within the limit. The last pass only moves
# down.
set file_delay_count 0
set positions {}
foreach record $lifted {
    hang_file $record [lindex [file_steps $record] 0]
    lappend positions 0
}
set lowered 0
set raised 0
for {set pass 1} {$pass <= $register_file_passes} {incr pass} {
    set changed 0
    foreach record $lifted index [lsearch -all $lifted *] {
        set steps [file_steps $record]
        set position [lindex $positions $index]
        while {$position < [llength $steps] - 1 && [file_lead $record] > $register_file_skew} {
            incr position
            hang_file $record [lindex $steps $position]
            incr lowered
            incr changed
        }
        lset positions $index $position
    }
    if {$pass == $register_file_passes} break
    set order {}
    foreach record $lifted index [lsearch -all $lifted *] {
        if {[lindex $positions $index] > 0} {
            lappend order [list $index [file_lead $record]]
        }
    }
    foreach item [lsort -real -index 1 $order] {
        set index [lindex $item 0]
        set record [lindex $lifted $index]
        set steps [file_steps $record]
        set position [lindex $positions $index]
        hang_file $record [lindex $steps [expr {$position - 1}]]
        if {[file_lead $record] > $register_file_skew} {
            hang_file $record [lindex $steps $position]
        } else {
            lset positions $index [expr {$position - 1}]
            incr raised
            incr changed
        }
    }
    if {!$changed} break
}
foreach record $lifted position $positions {
    lassign [lindex [file_steps $record] $position] level delays
    puts [format "cts: %s hung %d levels up through %d delay buffers, %.1f ps ahead of the latest top register" \
        [get_full_name [lindex $record 2 0]] $level $delays [file_lead $record]]
}
puts "cts: register file leaves settled in $pass passes, $lowered steps down and $raised up"

# clk_axi delay
# From the root, clk_axi would reach its registers well before clk_core reaches its own, and every
# path between the two related clocks would need hold cells. Clock buffers in series behind the
# clk_axi mux make up the difference. They aim clk_axi 24 ps ahead of clk_core on placement
# estimates, because extraction later speeds clk_core's long trunk by that much more than clk_axi
# (522.8 to 477.6 ps against 568.5 to 547.3 ps in top-09).
set axi_root [get_full_name [get_nets -of_objects [clock_mux_output u_ctrl.u_clocks.u_mux_axi]]]
set count 0
while {[mean_clock_arrival clk_core SS] - [mean_clock_arrival clk_axi SS] > $clock_axi_lead + 12} {
    if {$count == 30} {
        error "cts: 30 delay buffers leave clk_axi too early"
    }
    insert_buffer -net $axi_root -buffer_cell $clock_delay_buffer -buffer_name clk_axi_delay -net_name clk_axi_delay
    incr count
    estimate_parasitics -placement
}
detailed_placement
estimate_parasitics -placement
puts [format "cts: clk_axi delayed by %d buffers, mean arrivals at SS clk_core %.1f ps, clk_axi %.1f ps" \
    $count [mean_clock_arrival clk_core SS] [mean_clock_arrival clk_axi SS]]

# Test clock delay
# In shift the test clock enters the clk_axi mux directly and would reach the AXI registers without
# the divider's delay, well before the core registers. As many clock buffers as that delay takes
# are put on the mux's test clock input, so that shift keeps the balance of functional mode. Of
# the two inputs that take two pins of the mux gate each, the one the divider path drives is the
# divided clock and the other the test clock.
set axi_gate [sta::sta_to_db_inst [get_cells -of_objects [clock_mux_output u_ctrl.u_clocks.u_mux_axi]]]
set gate_name [get_full_name [sta::db_inst_to_sta $axi_gate]]
set divider_names [lmap inst $divider_path { $inst getName }]
set pins_by_net {}
foreach iterm [$axi_gate getITerms] {
    if {[$iterm isInputSignal]} {
        dict lappend pins_by_net [$iterm getNet] $gate_name/[[$iterm getMTerm] getName]
    }
}
set test_pins {}
set divider_pin {}
dict for {net names} $pins_by_net {
    if {[llength $names] != 2} continue
    if {[[[$net getFirstOutput] getInst] getName] in $divider_names} {
        set divider_pin [lindex $names 0]
    } else {
        set test_pins $names
    }
}
if {![llength $test_pins] || $divider_pin eq ""} {
    error "cts: the clk_axi mux gate's test clock and divider inputs were not found"
}
set divider_delay [expr {[get_property [get_pins $divider_pin] arrival_max_rise] - \
    [get_property [clock_mux_output u_ctrl.u_clocks.u_mux_core] arrival_max_rise]}]
set sample [lindex [get_cells clk_axi_delay*] 0]
set buffer_delay [expr {[get_property [get_pins -of_objects $sample -filter "direction == output"] arrival_max_rise] - \
    [get_property [get_pins -of_objects $sample -filter "direction == input"] arrival_max_rise]}]
set test_delays [expr {round($divider_delay / $buffer_delay)}]
for {set index 0} {$index < $test_delays} {incr index} {
    insert_buffer -load_pins $test_pins -buffer_cell $clock_delay_buffer -buffer_name test_clk_delay \
        -net_name test_clk_delay
}
detailed_placement
puts [format "cts: the divider adds %.1f ps, matched by %d buffers on the test clock" $divider_delay $test_delays]

set_dont_use *_ASAP7_75t_SL

estimate_parasitics -placement
repair_timing -setup
set hold_options {}
flow_hook hold_options
# Hold is padded with the kit's delay cells, which the general list bars. Without them the
# register files' 50 ps hold took three or four strong buffers an input (top-19).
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
check_top_constraints
report_stage 5_cts
write_stage 5_cts
