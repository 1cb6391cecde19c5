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
