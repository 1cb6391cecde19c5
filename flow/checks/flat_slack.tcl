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
    if {$worst < 0} {
        puts [format "FAIL %s slack %.1f ps in %s" $check $worst $session]
        report_checks -path_delay $kind -group_path_count 5 -format end
        report_checks -path_delay $kind -fields {slew cap fanout} -digits 1
        incr failures
    }
}

