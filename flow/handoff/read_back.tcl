# Flat timing of the plane from the hand-off files alone, one mode and one corner a session

set mode $::env(HANDOFF_MODE)
set session ${mode}_$::env(CORNERS)
set sdc $::env(SDC_FILE)
if {![file readable $sdc]} {
    puts "READBACK ERROR: $sdc is missing"
    exit 2
}

source [file dirname [info script]]/load.tcl

# The constraints must stand alone: no mode variable, no helper and no clock setting from here.
unset -nocomplain ::env(SIGNOFF_MODE)
if {[catch {read_sdc $sdc} message]} {
    puts "READBACK ERROR: $sdc does not read: $message"
    exit 2
}

set failures 0

# Clocks
set clocks [lsort [lmap clock [all_clocks] {get_name $clock}]]
foreach expected $::env(HANDOFF_CLOCKS) {
    if {$expected ni $clocks} {
        puts "READBACK FAIL: clock $expected is not defined in $session"
        incr failures
    }
}
foreach clock [all_clocks] {
    if {![get_property $clock is_propagated]} {
        puts "READBACK FAIL: clock [get_name $clock] is not propagated in $session"
        incr failures
    }
}

# Unclocked registers and unconstrained endpoints
# The flat check lists the endpoints that the project's own constraints leave unconstrained in
# this session. The hand-off set may leave those, and no others.
set flat_unconstrained {}
if {[info exists ::env(HANDOFF_FLAT_LOG)]} {
    if {![file readable $::env(HANDOFF_FLAT_LOG)]} {
        puts "READBACK ERROR: $::env(HANDOFF_FLAT_LOG) is missing"
        exit 2
    }
    set channel [open $::env(HANDOFF_FLAT_LOG)]
    foreach line [split [read $channel] "\n"] {
        if {[regexp "^UNCONSTRAINED $session (\\S+)\$" $line -> name]} {
            dict set flat_unconstrained $name 1
        }
    }
    close $channel
    if {![regexp -line "^FIGURE flat_unconstrained_$session " [exec cat $::env(HANDOFF_FLAT_LOG)]]} {
        puts "READBACK ERROR: $::env(HANDOFF_FLAT_LOG) holds no list of unconstrained endpoints"
        exit 2
    }
}
# A port that carries a forwarded clock is no data endpoint, so it is only noted.
set clock_sources {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        lappend clock_sources [get_full_name $source]
    }
}
with_output_to_variable report {
    check_setup -verbose -no_clock -unconstrained_endpoints -generated_clocks -loops
}
set counts {}
set names {}
set kind ""
foreach line [split $report "\n"] {
    if {[regexp {^Warning: There (?:is|are) (\d+) (.*)\.$} $line -> count kind]} {
        dict set counts $kind $count
        continue
    }
    set name [string trim $line]
    if {$name eq "" || $kind eq ""} {
        continue
    }
    if {$kind eq "unconstrained endpoints" && $name in $clock_sources} {
        puts "note: $name carries a forwarded clock and is no data endpoint"
        dict incr counts $kind -1
        continue
    }
    if {$kind eq "unconstrained endpoints" && [dict exists $flat_unconstrained $name]} {
        puts "note: $name is unconstrained by the project's constraints in the flat check too"
        dict incr counts $kind -1
        continue
    }
    dict lappend names $kind $name
}
dict for {kind count} $counts {
    if {$count > 0} {
        puts "READBACK FAIL: $count $kind in $session"
        if {[dict exists $names $kind]} {
            foreach name [lrange [dict get $names $kind] 0 19] {
                puts "  $name"
            }
        }
        incr failures
    }
}
puts [format "FIGURE readback_clocks_%s %d" $session [llength $clocks]]

# Parasitics
# A driver whose net reaches no load has no wire in either level's extraction and is not counted.
with_output_to_variable report {
    report_parasitic_annotation -report_unannotated
}
set unannotated {}
set partial {}
set list ""
foreach line [split $report "\n"] {
    if {[regexp {^Found \d+ unannotated drivers} $line]} {
        set list unannotated
    } elseif {[regexp {^Found \d+ partially unannotated drivers} $line]} {
        set list partial
    } elseif {$list ne "" && [regexp {^ (\S+)$} $line -> name]} {
        # A driver is a cell's output pin or an input port, whose net bears the port's name; an
        # input port that nothing reads (the unread AXI bits) has no load and is not counted.
        set driver [get_pins -quiet $name]
        if {[llength $driver]} {
            set net [get_nets -quiet -of_objects $driver]
        } elseif {[llength [get_ports -quiet $name]]} {
            set net [get_nets -quiet $name]
        } else {
            puts "READBACK ERROR: $name in the annotation report is neither a pin nor a port"
            exit 2
        }
        if {$list eq "partial" || ([llength $net] && [llength [sta::net_load_pins $net]])} {
            lappend $list $name
        }
    }
}
if {$list ne "partial"} {
    puts "READBACK ERROR: no parasitic annotation report in $session"
    exit 2
}
puts [format "FIGURE readback_unannotated_%s %d" $session [llength $unannotated]]
puts [format "FIGURE readback_partially_annotated_%s %d" $session [llength $partial]]
if {[llength $unannotated] || [llength $partial]} {
    puts "READBACK FAIL: [llength $unannotated] drivers without parasitics and [llength $partial] with loads\
        outside them in $session, such as [lrange [concat $unannotated $partial] 0 4]"
    incr failures
}

# Worst slack
foreach kind {max min} check {setup hold} {
    set worst [sta::worst_slack -$kind]
    if {$worst eq "" || ![string is double -strict $worst]} {
        puts "READBACK ERROR: no $check slack in $session"
        exit 2
    }
    puts [format "FIGURE readback_%s_wns_%s_ps %.1f" $check $session $worst]
    report_checks -path_delay $kind -digits 1 -format end -group_path_count 3
}

if {$failures} {
    puts "READBACK $session FAIL ($failures faults)"
    exit 1
}
puts "READBACK $session PASS"
exit 0
