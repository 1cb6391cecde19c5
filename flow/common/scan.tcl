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

# Re-stitches each chain once the clock tree is built, so that the flops on one clock leaf (the
# net on their CLK pins, a gate's output too) follow each other and the leaves lie on a short
# path. A chain keeps its flops, the net into its first flop and the buffers ahead of its scan
# output. The chains are traced in the netlist and held to the record, which is written again in
# the new order. Flops matching a pattern in skip (synchronizers) must not be on a chain.
proc order_scan_chains_by_leaf {out_port record {skip {}}} {
    set block [ord::get_db_block]

    set recorded {}
    set channel [open $record r]
    foreach line [split [read $channel] "\n"] {
        if {[string trim $line] eq ""} continue
        if {![regexp {^(\d+) (\d+) (\S+)$} $line -> chain index name]} {
            error "scan: line not understood in $record: $line"
        }
        dict lappend recorded $chain $name
    }
    close $channel

    set clock_of {}
    foreach cell [get_cells -filter "ref_name =~ SDFHx*" *] {
        set clocks [get_property [get_pins -of_objects $cell -filter "name == CLK"] clocks]
        dict set clock_of [sta::sta_to_db_inst $cell] [expr {[llength $clocks] ? [get_name [lindex $clocks 0]] : ""}]
    }

    set ordered {}
    set lines {}
    dict for {chain names} $recorded {

        # Tail
        # The tail is the input of the deepest buffer that serves the scan output alone. Repair may
        # have put inverters between it and the last flop, some shared with the logic.
        set net [[$block findBTerm "$out_port\[$chain\]"] getNet]
        set tail ""
        while {$net ne "NULL" && [$net getFirstOutput] ne "NULL"} {
            set inst [[$net getFirstOutput] getInst]
            if {![string match BUF* [[$inst getMaster] getName]] || [load_count $net] != 1} break
            set tail [$inst findITerm A]
            set net [$tail getNet]
        }
        if {$tail eq ""} { error "scan: $out_port\[$chain\] has no buffer of its own" }
        lassign [trace_link $net] last repeaters inversions
        if {$last eq "" || $inversions % 2} {
            error "scan: $out_port\[$chain\] is not fed from a scan flop without inversion"
        }

        # Chain in the netlist, from its tail back to its head
        # Repair may have put buffers or inverter pairs into a link. Those that serve the chain alone
        # are removed once the link is gone.
        set flops [list $last]
        while 1 {
            lassign [trace_link [[[lindex $flops 0] findITerm SI] getNet]] previous link inversions
            if {$previous eq ""} break
            if {$inversions % 2} {
                error "scan: the link from [$previous getName] to [[lindex $flops 0] getName] inverts"
            }
            if {[llength $flops] > [llength $names]} {
                error "scan: chain $chain in the netlist is longer than its record"
            }
            set flops [linsert $flops 0 $previous]
            lappend repeaters {*}$link
        }
        set head [[[lindex $flops 0] findITerm SI] getNet]
        if {[lsort [lmap flop $flops { $flop getName }]] ne [lsort $names]} {
            error "scan: chain $chain in the netlist holds other flops than its record"
        }
        foreach flop $flops {
            foreach pattern $skip {
                if {[string match $pattern [$flop getName]]} {
                    error "scan: synchronizer [$flop getName] is on chain $chain"
                }
            }
        }

        # Leaves of each clock
        set groups {}
        set clock_order {}
        foreach flop $flops {
            set clock [dict get $clock_of $flop]
            if {$clock ni $clock_order} { lappend clock_order $clock }
            dict lappend groups $clock [[$flop findITerm CLK] getNet] $flop
        }

        set start [source_point $head]
        set end [pin_point $tail]
        set order {}
        set leaf_count 0
        foreach clock $clock_order {
            set leaves {}
            foreach {leaf flop} [dict get $groups $clock] {
                dict lappend leaves $leaf $flop
            }
            set centres [lmap {leaf members} $leaves { centre_of $members }]
            set last_clock [expr {$clock eq [lindex $clock_order end]}]
            set leaf_names [dict keys $leaves]
            set visits [short_path $start $centres [expr {$last_clock ? $end : ""}]]
            foreach visit $visits position [lrange [lmap visit $visits { lindex $centres $visit }] 1 end] {
                set members [dict get $leaves [lindex $leaf_names $visit]]
                if {$position eq ""} {
                    set position [expr {$last_clock ? $end : ""}]
                }
                set points [lmap member $members { inst_point $member }]
                foreach step [short_path $start $points $position] {
                    lappend order [lindex $members $step]
                }
                set start [inst_point [lindex $order end]]
            }
            incr leaf_count [llength $leaf_names]
        }
        if {[lsort $order] ne [lsort $flops]} { error "scan: chain $chain lost flops while ordered" }

        # New links
        set length_before [chain_length $head $flops $tail]
        foreach flop $flops {
            [$flop findITerm SI] disconnect
        }
        # Port buffers are kept from the repairs, and the tail's is freed for the move alone.
        set tail_inst [$tail getInst]
        set kept [$tail_inst isDoNotTouch]
        $tail_inst setDoNotTouch 0
        $tail disconnect
        set net $head
        foreach flop $order {
            [$flop findITerm SI] connect $net
            set net [[$flop findITerm QN] getNet]
        }
        $tail connect $net
        $tail_inst setDoNotTouch $kept
        remove_dead_repeaters $repeaters

        lappend ordered $order
        set index 0
        foreach flop $order {
            lappend lines "$chain $index [$flop getName]"
            incr index
        }
        puts [format "scan: chain %d holds %d flops on %d leaves in %d runs, %.0f um of links (%.0f um before)" \
            $chain [llength $order] $leaf_count [leaf_runs $order] \
            [ord::dbu_to_microns [chain_length $head $order $tail]] [ord::dbu_to_microns $length_before]]
    }
    check_scan_links $ordered
    set channel [open $record w]
    puts $channel [join $lines "\n"]
    close $channel
}

# Walks back from a net through buffers and inverters to the scan flop whose QN drives it. Returns
# that flop (empty where another cell or a port drives the path), the cells passed and their
# inversions.
proc trace_link {net} {
    set passed {}
    set inversions 0
    while {$net ne "NULL" && [$net getFirstOutput] ne "NULL"} {
        set driver [$net getFirstOutput]
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match SDFH* $master] && [[$driver getMTerm] getName] eq "QN"} {
            return [list $inst $passed $inversions]
        }
        if {![string match BUF* $master] && ![string match INV* $master]} break
        if {[string match INV* $master]} { incr inversions }
        lappend passed $inst
        set net [[$inst findITerm A] getNet]
    }
    return [list "" $passed $inversions]
}

proc load_count {net} {
    set loads 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} { incr loads }
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] ne "INPUT"} { incr loads }
    }
    return $loads
}

proc inst_point {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc pin_point {iterm} {
    lassign [$iterm getAvgXY] found x y
    if {$found} { return [list $x $y] }
    inst_point [$iterm getInst]
}

proc source_point {net} {
    set driver [$net getFirstOutput]
    if {$driver ne "NULL"} { return [pin_point $driver] }
    foreach bterm [$net getBTerms] {
        set box [$bterm getBBox]
        return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
    error "scan: net [$net getName] at the head of a chain has no driver"
}

proc centre_of {insts} {
    set x 0
    set y 0
    foreach inst $insts {
        lassign [inst_point $inst] inst_x inst_y
        incr x $inst_x
        incr y $inst_y
    }
    list [expr {$x / [llength $insts]}] [expr {$y / [llength $insts]}]
}

proc manhattan_distance {a b} {
    expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

# Order of points on a short open path from start, ending near end unless end is empty: nearest
# neighbour, then reversed stretches (2-opt) while any shortens it.
proc short_path {start points end} {
    set left {}
    for {set index 0} {$index < [llength $points]} {incr index} {
        lappend left $index
    }
    set path {}
    set here $start
    while {[llength $left]} {
        set best 0
        set best_gap inf
        foreach candidate $left {
            set gap [manhattan_distance $here [lindex $points $candidate]]
            if {$gap < $best_gap} {
                set best_gap $gap
                set best $candidate
            }
        }
        lappend path $best
        set left [lsearch -all -inline -not -exact $left $best]
        set here [lindex $points $best]
    }

    set count [llength $path]
    set stops [concat [list $start] [lmap index $path { lindex $points $index }]]
    if {$end ne ""} { lappend stops $end }
    for {set round 0} {$round < 50} {incr round} {
        set improved 0
        for {set i 1} {$i < $count} {incr i} {
            for {set j [expr {$i + 1}]} {$j <= $count} {incr j} {
                set before [expr {[manhattan_distance [lindex $stops $i-1] [lindex $stops $i]]}]
                set after [expr {[manhattan_distance [lindex $stops $i-1] [lindex $stops $j]]}]
                if {$j + 1 < [llength $stops]} {
                    set before [expr {$before + [manhattan_distance [lindex $stops $j] [lindex $stops $j+1]]}]
                    set after [expr {$after + [manhattan_distance [lindex $stops $i] [lindex $stops $j+1]]}]
                }
                if {$after < $before} {
                    set stops [lreplace $stops $i $j {*}[lreverse [lrange $stops $i $j]]]
                    set path [lreplace $path $i-1 $j-1 {*}[lreverse [lrange $path $i-1 $j-1]]]
                    set improved 1
                }
            }
        }
        if {!$improved} break
    }
    return $path
}

proc chain_length {head flops tail} {
    set points [concat [list [source_point $head]] [lmap flop $flops { inst_point $flop }] [list [pin_point $tail]]]
    set length 0
    foreach a [lrange $points 0 end-1] b [lrange $points 1 end] {
        incr length [manhattan_distance $a $b]
    }
    return $length
}

proc leaf_runs {flops} {
    set runs 0
    set previous ""
    foreach flop $flops {
        set leaf [[$flop findITerm CLK] getNet]
        if {$leaf ne $previous} { incr runs }
        set previous $leaf
    }
    return $runs
}

# Removes the buffers and inverters of old links that no longer drive anything, with their nets.
proc remove_dead_repeaters {repeaters} {
    set removed 1
    while {$removed} {
        set removed 0
        set kept {}
        foreach inst $repeaters {
            set output [[$inst findITerm Y] getNet]
            if {$output ne "NULL" && [load_count $output]} {
                lappend kept $inst
                continue
            }
            odb::dbInst_destroy $inst
            if {$output ne "NULL"} { odb::dbNet_destroy $output }
            set removed 1
        }
        set repeaters $kept
    }
}

# Every chain net has one driver and at least one load.
proc check_scan_links {chains} {
    foreach flops $chains {
        foreach flop $flops {
            foreach pin {SI QN} {
                set net [[$flop findITerm $pin] getNet]
                if {$net eq "NULL"} { error "scan: [$flop getName]/$pin is left unconnected" }
                set drivers 0
                set loads 0
                foreach bterm [$net getBTerms] {
                    if {[$bterm getIoType] eq "INPUT"} { incr drivers } else { incr loads }
                }
                foreach iterm [$net getITerms] {
                    if {[$iterm isOutputSignal]} { incr drivers } elseif {[$iterm isInputSignal]} { incr loads }
                }
                if {$drivers != 1 || $loads == 0} {
                    error "scan: net [$net getName] at [$flop getName]/$pin has $drivers drivers and $loads loads"
                }
            }
        }
    }
}
