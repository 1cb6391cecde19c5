# Integrated clock gates: test enables, their sinks, and the check that every sink keeps its gate

proc is_clock_gate {inst} {
    return [string match ICG* [[$inst getMaster] getName]]
}

# The register or macro clock pins of an instance
proc clock_sink_pin {inst} {
    foreach pin {CLK clk} {
        set iterm [$inst findITerm $pin]
        if {$iterm ne "NULL" && ![is_clock_gate $inst]} { return $iterm }
    }
    return ""
}

# Swaps each gate into the clock tree's flavour at the same drive and ties its test enable to
# the scan enable port in place of the tie cell that synthesis gave it.
proc connect_gate_test_enables {enable_port flavour} {
    set db [ord::get_db]
    set block [ord::get_db_block]
    set enable [[$block findBTerm $enable_port] getNet]
    if {$enable eq "NULL"} { error "clock gates: $enable_port drives no net" }
    set gates 0
    foreach inst [$block getInsts] {
        if {![is_clock_gate $inst]} continue
        set name [[$inst getMaster] getName]
        if {![regexp {^(ICGx\d+)_ASAP7_75t_(R|L|SL)$} $name -> size]} {
            error "clock gates: [$inst getName] is a $name"
        }
        set master [$db findMaster ${size}_ASAP7_75t_$flavour]
        if {$master eq "NULL"} { error "clock gates: no ${size}_ASAP7_75t_$flavour" }
        $inst swapMaster $master
        set test [$inst findITerm SE]
        set old [$test getNet]
        $test disconnect
        if {$old ne "NULL"} { remove_dead_driver $old }
        $test connect $enable
        incr gates
    }
    puts "clock gates: $gates gates in $flavour, test enables on $enable_port"
    return $gates
}

# A copy of a gate (see copy_clock_gates_by_place) stands for its gate, once its clock, enable and
# test enable are checked to be the gate's own.
proc clock_gate_original {inst} {
    set name [$inst getName]
    if {![regexp {^(.*)_copy\d+$} $name -> original]} { return $name }
    set gate [[ord::get_db_block] findInst $original]
    if {$gate eq "NULL" || ![is_clock_gate $gate]} {
        error "clock gates: $name copies no gate"
    }
    foreach pin {ENA SE} {
        if {[buffered_source [$inst findITerm $pin]] ne [buffered_source [$gate findITerm $pin]]} {
            error "clock gates: $name and $original differ on $pin"
        }
    }
    if {[clock_gate_above [$inst findITerm CLK]] ne [clock_gate_above [$gate findITerm CLK]]} {
        error "clock gates: $name and $original are clocked behind different gates"
    }
    return $original
}

# The net that drives a pin, through any buffers that repair put in between
proc buffered_source {iterm} {
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} break
        set inst [$driver getInst]
        if {![string match BUF* [[$inst getMaster] getName]]} break
        set net [[$inst findITerm A] getNet]
    }
    return $net
}

# The gate that clocks a pin: the first gate met upstream through buffers and inverters, or
# "none" where the clock comes from a port or the root without a gate.
proc clock_gate_above {iterm} {
    set net [$iterm getNet]
    set steps 0
    while {$net ne "NULL" && $steps < 64} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} { return none }
        set inst [$driver getInst]
        if {[is_clock_gate $inst]} { return [clock_gate_original $inst] }
        set master [[$inst getMaster] getName]
        if {![string match BUF* $master] && ![string match INV* $master]} { return none }
        set net [[$inst findITerm A] getNet]
        incr steps
    }
    error "clock gates: no end upstream of [[$iterm getInst] getName]"
}

# One line a clock sink: instance and its gate
proc clock_gate_map {} {
    set map {}
    foreach inst [[ord::get_db_block] getInsts] {
        set pin [clock_sink_pin $inst]
        if {$pin eq "" || [$pin getNet] eq "NULL"} continue
        dict set map [$inst getName] [clock_gate_above $pin]
    }
    return $map
}

proc write_clock_gates {file} {
    set channel [open $file w]
    set gated 0
    dict for {sink gate} [clock_gate_map] {
        puts $channel "$sink $gate"
        if {$gate ne "none"} { incr gated }
    }
    close $channel
    puts "clock gates: $gated sinks behind gates, recorded in $file"
}

# Every sink that synthesis put behind a gate must still be behind that gate, and every other
# sink behind none. Sinks that are new (macros joined later) must be ungated.
proc check_clock_gates {file} {
    set channel [open $file]
    set expected {}
    foreach line [split [read $channel] "\n"] {
        set fields [split [string trim $line] " "]
        if {[llength $fields] == 2} { dict set expected [lindex $fields 0] [lindex $fields 1] }
    }
    close $channel
    if {![dict size $expected]} { error "check: $file lists no clock sinks" }
    set found [clock_gate_map]
    set wrong 0
    dict for {sink gate} $found {
        set want [expr {[dict exists $expected $sink] ? [dict get $expected $sink] : "none"}]
        if {$gate ne $want} {
            if {$wrong < 10} { puts "check: $sink is clocked behind $gate, synthesis gave it $want" }
            incr wrong
        }
    }
    dict for {sink gate} $expected {
        if {![dict exists $found $sink]} {
            if {$wrong < 10} { puts "check: $sink has lost its clock" }
            incr wrong
        }
    }
    if {$wrong} { error "check: $wrong clock sinks are not behind the gate that synthesis gave them" }
    puts "check: [dict size $found] clock sinks behind the gates that synthesis gave them"
}

# Gate copies by place
# Synthesis groups a gate's registers by enable and bit, not by place, and at the top some of
# them span most of a band (the scheduler's request matrix: up to 213 um in top-29). The tree
# behind such a gate runs along the band's crowded rows. Each gate whose registers span more than
# span_um is copied: its sinks are halved about the median of the longer side until each group
# spans at most span_um or holds fewer than twice min_sinks, and each group after the first gets
# a copy of the gate, named after it with _copyN, on the same clock, enable and test enable nets,
# placed at the group's centre. The gate check takes a copy for its gate after checking its nets.
proc clock_gate_groups {sinks span_um min_sinks} {
    set xs [lmap s $sinks { lindex $s 1 }]
    set ys [lmap s $sinks { lindex $s 2 }]
    set width [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]) / 1000.0}]
    set height [expr {([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / 1000.0}]
    if {($width <= $span_um && $height <= $span_um) || [llength $sinks] < 2 * $min_sinks} {
        return [list $sinks]
    }
    set index [expr {$width >= $height ? 1 : 2}]
    set sorted [lsort -integer -index $index $sinks]
    set half [expr {[llength $sorted] / 2}]
    return [concat [clock_gate_groups [lrange $sorted 0 $half-1] $span_um $min_sinks] \
        [clock_gate_groups [lrange $sorted $half end] $span_um $min_sinks]]
}

proc copy_clock_gates_by_place {span_um min_sinks} {
    set block [ord::get_db_block]
    set copies 0
    set gates 0
    foreach inst [$block getInsts] {
        if {![is_clock_gate $inst]} continue
        set output [[$inst findITerm GCLK] getNet]
        set sinks {}
        foreach iterm [$output getITerms] {
            if {![$iterm isInputSignal]} continue
            lassign [[$iterm getInst] getLocation] x y
            lappend sinks [list $iterm $x $y]
        }
        if {![llength $sinks]} continue
        set groups [clock_gate_groups $sinks $span_um $min_sinks]
        if {[llength $groups] < 2} continue
        incr gates
        set number 0
        foreach group $groups {
            set x [expr {round([tcl::mathop::+ {*}[lmap s $group { lindex $s 1 }]] / double([llength $group]))}]
            set y [expr {round([tcl::mathop::+ {*}[lmap s $group { lindex $s 2 }]] / double([llength $group]))}]
            if {$number == 0} {
                $inst setLocation $x $y
                $inst setPlacementStatus PLACED
            } else {
                set name [$inst getName]_copy$number
                set copy [odb::dbInst_create $block [$inst getMaster] $name]
                foreach pin {CLK ENA SE} {
                    [$copy findITerm $pin] connect [[$inst findITerm $pin] getNet]
                }
                set net [odb::dbNet_create $block ${name}_gclk]
                $net setSigType CLOCK
                [$copy findITerm GCLK] connect $net
                foreach sink $group {
                    set iterm [lindex $sink 0]
                    $iterm disconnect
                    $iterm connect $net
                }
                $copy setLocation $x $y
                $copy setPlacementStatus PLACED
                incr copies
            }
            incr number
        }
    }
    puts "clock gates: $gates gates spanned over $span_um um, $copies copies placed with their registers"
    return $copies
}
