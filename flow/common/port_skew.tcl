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
