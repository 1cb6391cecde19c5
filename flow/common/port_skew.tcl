# Clock arrival at the registers behind each interface's ports, against that interface's mean

# interfaces: a dict of name and port patterns. Writes one line an interface and corner, and
# returns the largest distance from a mean.
proc report_port_skew {interfaces report} {
    source /opt/signoff/sdc.tcl
    set arrivals [::clock_arrival::sinks [lindex [all_clocks] 0]]
    set channel [open $report w]
    puts $channel [format "%-12s %-6s %9s %9s %9s %9s" interface corner registers mean_ps spread_ps worst_ps]
    set worst 0.0
    dict for {name patterns} $interfaces {
        set cells {}
        foreach pattern $patterns {
            foreach port [get_ports $pattern] {
                if {[get_property $port direction] eq "input"} {
                    set ends [get_fanout -from $port -endpoints_only]
                } else {
                    set ends [get_fanin -to $port -startpoints_only]
                }
                foreach end $ends {
                    set pin_name [get_full_name $end]
                    if {[string first / $pin_name] > 0} {
                        lappend cells [string range $pin_name 0 [string last / $pin_name]-1]
                    }
                }
            }
        }
        set cells [lsort -unique $cells]
        dict for {corner latencies} $arrivals {
            set times {}
            dict for {pin time} $latencies {
                set pin_name [get_full_name $pin]
                if {[string range $pin_name 0 [string last / $pin_name]-1] in $cells} { lappend times $time }
            }
            if {![llength $times]} continue
            set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
            set spread 0.0
            foreach time $times { set spread [expr {max($spread, abs($time - $mean))}] }
            set worst [expr {max($worst, $spread)}]
            puts $channel [format "%-12s %-6s %9d %9.1f %9.1f %9.1f" $name $corner [llength $times] $mean $spread $worst]
        }
    }
    close $channel
    return $worst
}

# Registers behind an interface's ports: the first register after an input and the last one
# before an output, by instance name.
proc interface_registers {patterns} {
    set cells {}
    foreach pattern $patterns {
        foreach port [get_ports $pattern] {
            if {[get_property $port direction] eq "input"} {
                set ends [get_fanout -from $port -endpoints_only]
            } else {
                set ends [get_fanin -to $port -startpoints_only]
            }
            foreach end $ends {
                set name [get_full_name $end]
                if {[string first / $name] > 0} {
                    lappend cells [string range $name 0 [string last / $name]-1]
                }
            }
        }
    }
    return [lsort -unique $cells]
}

# Port-register balance on global routes
# The tree balances all flops together, and its spread passes on to each interface. Where an
# interface's registers spread more than target_ps from their mean at some corner, each of them
# farther than move_ps from that mean is moved to the leaf net within radius_um whose registers
# are clocked nearest the interface's mean at SS and FF together. Each round reroutes the
# changed clock nets and reads the arrivals again; the last reading is returned as the worst
# distance.
proc balance_port_registers {interfaces target_ps move_ps radius_um rounds} {
    source /opt/signoff/sdc.tcl
    set block [ord::get_db_block]
    set radius [ord::microns_to_dbu $radius_um]
    set worst 0.0
    for {set round 1} {$round <= $rounds + 1} {incr round} {
        set arrivals [::clock_arrival::sinks [lindex [all_clocks] 0]]
        set corners [dict keys $arrivals]
        # Register arrivals by instance, {corner time}
        set by_cell {}
        dict for {corner latencies} $arrivals {
            dict for {pin time} $latencies {
                set pin_name [get_full_name $pin]
                dict set by_cell [string range $pin_name 0 [string last / $pin_name]-1] $corner $time
            }
        }
        # Leaf nets: their driver's place and the mean arrival of their registers at each corner
        set leaves {}
        set gate_leaves {}
        set inst_of {}
        foreach net [$block getNets] {
            if {[$net getSigType] ne "CLOCK"} continue
            foreach iterm [$net getITerms] {
                dict set inst_of [string map {\\ ""} [[$iterm getInst] getName]] [$iterm getInst]
            }
            set driver [$net getFirstOutput]
            if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} continue
            set sums {}
            set count 0
            foreach iterm [$net getITerms] {
                set name [string map {\\ ""} [[$iterm getInst] getName]]
                if {![$iterm isInputSignal] || ![dict exists $by_cell $name]} continue
                incr count
                foreach corner $corners {
                    set before [expr {[dict exists $sums $corner] ? [dict get $sums $corner] : 0.0}]
                    dict set sums $corner [expr {$before + [dict get $by_cell $name $corner]}]
                }
            }
            if {$count} {
                lassign [[$driver getInst] getLocation] x y
                dict set leaves [$net getName] [list $net $x $y [dict map {corner sum} $sums { expr {$sum / $count} }]]
            }

            # Nets that clock gates hang on, with the mean arrival of the registers behind them
            set sums {}
            set count 0
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal] || ![is_clock_gate [$iterm getInst]]} continue
                set gated [[[$iterm getInst] findITerm GCLK] getNet]
                if {$gated eq "NULL"} continue
                foreach load [$gated getITerms] {
                    set name [string map {\\ ""} [[$load getInst] getName]]
                    if {![$load isInputSignal] || ![dict exists $by_cell $name]} continue
                    incr count
                    foreach corner $corners {
                        set before [expr {[dict exists $sums $corner] ? [dict get $sums $corner] : 0.0}]
                        dict set sums $corner [expr {$before + [dict get $by_cell $name $corner]}]
                    }
                }
            }
            if {$count} {
                lassign [[$driver getInst] getLocation] x y
                dict set gate_leaves [$net getName] [list $net $x $y [dict map {corner sum} $sums { expr {$sum / $count} }]]
            }
        }
        set moves {}
        set taken {}
        set worst 0.0
        dict for {name patterns} $interfaces {
            set cells [lmap cell [interface_registers $patterns] { string map {\\ ""} $cell }]
            set means {}
            set distance 0.0
            foreach corner $corners {
                set times [lmap cell $cells { dict get $by_cell $cell $corner }]
                set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
                dict set means $corner $mean
                set farthest 0.0
                set far_cell ""
                foreach time $times cell $cells {
                    if {abs($time - $mean) > $farthest} {
                        set farthest [expr {abs($time - $mean)}]
                        set far_cell $cell
                    }
                }
                set distance [expr {max($distance, $farthest)}]
                puts [format "port balance: round %d, %s at %s: %d registers, mean %.1f ps, farthest %.1f ps (%s)" \
                    $round $name $corner [llength $times] $mean $farthest $far_cell]
            }
            set worst [expr {max($worst, $distance)}]
            if {$distance <= $target_ps} continue
            set far {}
            foreach cell $cells {
                set off 0.0
                foreach corner $corners {
                    set off [expr {max($off, abs([dict get $by_cell $cell $corner] - [dict get $means $corner]))}]
                }
                if {$off > $move_ps} { lappend far [list $off $cell] }
            }
            # Farthest first, and no leaf takes more than three registers a round, so that its
            # own delay stays as read.
            foreach pair [lsort -real -decreasing -index 0 $far] {
                lassign $pair off cell
                if {![dict exists $inst_of $cell]} {
                    error "port balance: $cell is on no clock net"
                }
                # A register behind a clock gate stays there: its gate moves, with all its registers.
                set inst [dict get $inst_of $cell]
                set targets $leaves
                set gate [clock_gate_above [$inst findITerm CLK]]
                if {$gate ne "none"} {
                    if {[dict exists $moves $gate]} continue
                    set inst [$block findInst $gate]
                    set cell $gate
                    set targets $gate_leaves
                }
                lassign [$inst getLocation] x y
                set best ""
                set best_off $off
                dict for {leaf_name leaf} $targets {
                    lassign $leaf net lx ly leaf_means
                    if {abs($lx - $x) + abs($ly - $y) > $radius} continue
                    if {[dict exists $taken $leaf_name] && [dict get $taken $leaf_name] >= 3} continue
                    set leaf_off 0.0
                    foreach corner $corners {
                        set leaf_off [expr {max($leaf_off, abs([dict get $leaf_means $corner] - [dict get $means $corner]))}]
                    }
                    if {$leaf_off < $best_off - 3.0} {
                        set best $net
                        set best_off $leaf_off
                    }
                }
                if {$best ne ""} {
                    dict set moves $cell [list $inst $best]
                    dict incr taken [$best getName]
                }
            }
        }
        if {$round > $rounds || ![dict size $moves]} break
        global_route -start_incremental
        dict for {cell move} $moves {
            lassign $move inst net
            set clock_pin [$inst findITerm CLK]
            $clock_pin disconnect
            $clock_pin connect $net
        }
        global_route -end_incremental
        estimate_parasitics -global_routing
        puts "port balance: round $round moved [dict size $moves] registers to other leaves"
    }
    return $worst
}
