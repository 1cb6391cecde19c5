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

# The gate that clocks a pin: the first gate met upstream through buffers and inverters, or
# "none" where the clock comes from a port or the root without a gate.
proc clock_gate_above {iterm} {
    set net [$iterm getNet]
    set steps 0
    while {$net ne "NULL" && $steps < 64} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} { return none }
        set inst [$driver getInst]
        if {[is_clock_gate $inst]} { return [$inst getName] }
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
