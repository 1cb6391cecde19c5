# Setup at SS, hold at SS and FF, over both levels

set kinds {min}
if {$corner eq "SS"} {
    set kinds {max min}
}

foreach kind $kinds {
    set check [expr {$kind eq "max" ? "setup" : "hold"}]
    set worst [sta::worst_slack -$kind]
    set total [sta::total_negative_slack -$kind]
    if {$worst eq "" || ![string is double -strict $worst]} {
        puts "FLAT ERROR: no $check slack in $session"
        incr failures
        continue
    }
    puts [format "FIGURE flat_%s_wns_%s_ps %.1f" $check $session $worst]
    puts [format "FIGURE flat_%s_tns_%s_ps %.1f" $check $session $total]

    # Worst path in one line, for the run records
    set path [lindex [find_timing_paths -path_delay $kind -sort_by_slack -group_path_count 1] 0]
    set start [get_full_name [get_property $path startpoint]]
    set end [get_full_name [get_property $path endpoint]]
    puts [format "PATH %s %s %.1f ps from %s to %s" $session $check [get_property $path slack] $start $end]
    if {$worst < 0} {
        puts [format "FAIL %s slack %.1f ps in %s" $check $worst $session]
        report_checks -path_delay $kind -group_path_count 5 -format end
        report_checks -path_delay $kind -fields {slew cap fanout} -digits 1
        incr failures
    }
}

