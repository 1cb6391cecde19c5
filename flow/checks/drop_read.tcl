# Read path of the drop counters into the AXI read data, setup at SS and hold at FF

set counters [get_cells -quiet u_ctrl.u_drop.count*]
set read_data [get_cells -quiet u_ctrl.u_axi.axi_rdata*]
if {![llength $counters] || ![llength $read_data]} {
    puts "FLAT ERROR: [llength $counters] drop counter and [llength $read_data] read data registers in $session"
    incr failures
    return
}

set kind [expr {$corner eq "SS" ? "max" : "min"}]
set check [expr {$kind eq "max" ? "setup" : "hold"}]
set path [lindex [find_timing_paths -from $counters -to $read_data -path_delay $kind -sort_by_slack \
    -group_path_count 1] 0]
set slack [expr {$path eq "" ? "" : [get_property $path slack]}]
if {![string is double -strict $slack] || abs($slack) > 1e6} {
    puts "FAIL no timed $check path from the drop counters to u_ctrl.u_axi.axi_rdata in $session"
    incr failures
    return
}
puts [format "FIGURE flat_drop_read_%s_wns_%s_ps %.1f" $check $session $slack]
puts [format "PATH %s drop read %s %.1f ps from %s to %s" $session $check $slack \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
if {$slack < 0} {
    puts [format "FAIL drop read %s slack %.1f ps in %s" $check $slack $session]
    report_checks -from $counters -to $read_data -path_delay $kind -fields {slew cap fanout} -digits 1
    incr failures
}

