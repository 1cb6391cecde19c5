# Derate applied to the port groups' SRAMs, from clk to rd_out

set srams [get_cells -quiet -hierarchical -filter "ref_name == fakeram_256x128"]
puts "FIGURE flat_srams_$session [llength $srams]"
if {[llength $srams] != 16} {
    puts "FAIL [llength $srams] of 16 SRAMs found in $session"
    incr failures
    return
}

# Derated delay over the arc's own delay
# The timer keeps each arc's delay without derates and applies them to the arrivals, so the step
# in arrival from clk to a read data pin, over the arc's delay, is the derate in force. Arrivals
# are read at the pins because a path search from the SRAMs ran for over 10 minutes in shift,
# where the read data reaches no check.
set targets {max 1.10 min 0.90}
set tolerance 0.005
set misses {late {} early {}}
dict for {kind target} $targets {
    set label [expr {$kind eq "max" ? "late" : "early"}]
    set ratios {}
    foreach sram $srams {
        set name [get_full_name $sram]
        set clock_pin [get_pins -of_objects $sram -filter is_register_clock]
        set outputs [get_pins -of_objects $sram -filter "direction == output"]
        if {[llength $clock_pin] != 1 || [llength $outputs] != 128} {
            puts "FAIL $name has [llength $clock_pin] clock pins and [llength $outputs] read data pins in $session"
            incr failures
            continue
        }
        set clock_arrival [get_property $clock_pin arrival_${kind}_rise]
        if {![string is double -strict $clock_arrival] || abs($clock_arrival) > 1e6} {
            puts "FAIL no clock arrives at $name in $session"
            incr failures
            continue
        }

        set measured {}
        foreach pin $outputs {
            set arc [get_timing_edges -from $clock_pin -to $pin]
            foreach transition {rise fall} {
                set arrival [get_property $pin arrival_${kind}_$transition]
                set delay [expr {[llength $arc] == 1 ? [get_property $arc delay_${kind}_$transition] : ""}]
                if {![string is double -strict $arrival] || abs($arrival) > 1e6
                    || ![string is double -strict $delay] || $delay <= 0} continue
                lappend measured [expr {($arrival - $clock_arrival) / $delay}]
            }
        }
        if {[llength $measured] != 256} {
            puts "FAIL [llength $measured] of 256 $label read arcs of $name timed in $session"
            incr failures
        }
        lappend ratios {*}$measured
        foreach ratio $measured {
            if {abs($ratio - $target) > $tolerance} {
                dict lappend misses $label [format "%s %.3f at %s" $label $ratio $name]
                break
            }
        }
    }

    if {[llength $ratios]} {
        set sorted [lsort -real $ratios]
        puts [format "FIGURE flat_sram_derate_%s_min_%s %.3f" $label $session [lindex $sorted 0]]
        puts [format "FIGURE flat_sram_derate_%s_max_%s %.3f" $label $session [lindex $sorted end]]
    }
}

set examples [concat [dict get $misses late] [dict get $misses early]]
if {[llength $examples]} {
    puts [format "FAIL SRAM derate off 1.10 late at %d and off 0.90 early at %d of 16 SRAMs in %s, such as %s" \
        [llength [dict get $misses late]] [llength [dict get $misses early]] $session [join [lrange $examples 0 2] ", "]]
    incr failures
}
