# Scan flops and chains, by odb

# Replaces every DFFHQNxN by the SDFHxN of the same flavour and ties its SE to the enable net.
# Flops whose names match a pattern in skip stay plain (synchronizers).
proc swap_scan_flops {enable_port {skip {}}} {
    set db [ord::get_db]
    set block [ord::get_db_block]
    set enable [[$block findBTerm $enable_port] getNet]
    if {$enable eq "NULL"} {
        set enable [odb::dbNet_create $block $enable_port]
        [$block findBTerm $enable_port] connect $enable
    }
    set swapped 0
    foreach inst [$block getInsts] {
        set name [[$inst getMaster] getName]
        if {![regexp {^DFFHQNx([123])_ASAP7_75t_(R|L|SL)$} $name -> size flavour]} continue
        set kept 0
        foreach pattern $skip {
            if {[string match $pattern [$inst getName]]} { set kept 1 }
        }
        if {$kept} continue
        set scan [$db findMaster SDFHx${size}_ASAP7_75t_$flavour]
        if {$scan eq "NULL"} { error "scan: no SDFHx${size}_ASAP7_75t_$flavour" }

        # The scan flop has two more pins, so it replaces the flop under the same name.
        set inst_name [$inst getName]
        set nets {}
        foreach pin {CLK D QN} {
            lappend nets $pin [[$inst findITerm $pin] getNet]
        }
        set location [$inst getLocation]
        set status [$inst getPlacementStatus]
        odb::dbInst_destroy $inst
        set flop [odb::dbInst_create $block $scan $inst_name]
        foreach {pin net} $nets {
            if {$net ne "NULL"} { [$flop findITerm $pin] connect $net }
        }
        [$flop findITerm SE] connect $enable
        if {$status ne "NONE"} {
            $flop setLocation {*}$location
            $flop setPlacementStatus $status
        }
        incr swapped
    }
    puts "scan: $swapped flops swapped for scan flops"
    return $swapped
}

# Cuts the scan flops into equal chains by location and stitches each from scan_in[k] to
# scan_out[k]. Chain k takes the k-th band of flops from north to south and runs west to east
# through it. SDFH has QN only, so every stage inverts the shifted data.
proc stitch_scan_chains {count in_port out_port record} {
    set block [ord::get_db_block]
    set flops {}
    foreach inst [$block getInsts] {
        if {![string match SDFHx* [[$inst getMaster] getName]]} continue
        lassign [$inst getLocation] x y
        lappend flops [list $inst $x $y]
    }
    set total [llength $flops]
    if {$total < $count} { error "scan: $total scan flops for $count chains" }
    set flops [lsort -integer -decreasing -index 2 $flops]
    set channel [open $record w]
    set start 0
    for {set chain 0} {$chain < $count} {incr chain} {
        set end [expr {($chain + 1) * $total / $count}]
        set band [lsort -integer -index 1 [lrange $flops $start [expr {$end - 1}]]]
        set start $end

        set in_term [$block findBTerm "$in_port\[$chain\]"]
        set net [$in_term getNet]
        if {$net eq "NULL"} {
            set net [odb::dbNet_create $block "scan_chain_${chain}_in"]
            $in_term connect $net
        }
        set index 0
        foreach flop $band {
            set inst [lindex $flop 0]
            [$inst findITerm SI] connect $net
            puts $channel "$chain $index [$inst getName]"
            incr index
            set output [$inst findITerm QN]
            set net [$output getNet]
            if {$net eq "NULL"} {
                set net [odb::dbNet_create $block "scan_chain_${chain}_$index"]
                $output connect $net
            }
        }

        # The RTL ties the scan outputs low, so the tie cell's net is taken off the port first.
        set out_term [$block findBTerm "$out_port\[$chain\]"]
        set old [$out_term getNet]
        if {$old ne "NULL"} {
            $out_term disconnect
            remove_dead_driver $old
        }
        set feed [odb::dbNet_create $block "scan_chain_${chain}_out"]
        $out_term connect $feed
        set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_R] "scan_chain_${chain}_out_buffer"]
        [$buffer findITerm A] connect $net
        [$buffer findITerm Y] connect $feed
        lassign [[lindex $band end 0] getLocation] x y
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        puts "scan: chain $chain holds $index flops"
    }
    close $channel
}

# Removes a tie cell and its net once the net drives nothing.
proc remove_dead_driver {net} {
    set loads 0
    set drivers {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { lappend drivers [$iterm getInst] } else { incr loads }
    }
    if {$loads || [llength [$net getBTerms]]} return
    foreach inst $drivers { odb::dbInst_destroy $inst }
    odb::dbNet_destroy $net
}
