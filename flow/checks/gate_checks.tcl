# Setup and hold of every clock gate's enable, over both levels

set enables [get_pins -quiet -of_objects [get_cells -quiet -hierarchical -filter "ref_name =~ ICG*"] \
    -filter "lib_pin_name == ENA"]
puts "FIGURE gate_enables_$session [llength $enables]"
if {![llength $enables]} {
    puts "FLAT ERROR: no clock gate enable found in $session"
    incr failures
    return
}

set kinds {min}
if {$corner eq "SS"} {
    set kinds {max min}
}
foreach kind $kinds {
    set check [expr {$kind eq "max" ? "setup" : "hold"}]
    set path [lindex [find_timing_paths -to $enables -path_delay $kind -sort_by_slack -group_path_count 1] 0]
    if {$path eq ""} {
        puts "FAIL no timed $check path ends at a clock gate's enable in $session"
        incr failures
        continue
    }
    set slack [get_property $path slack]
    if {![string is double -strict $slack]} {
        puts "FAIL the $check check at [get_full_name [get_property $path endpoint]] is not timed in $session"
        incr failures
        continue
    }
    puts [format "FIGURE gate_%s_wns_%s_ps %.1f" $check $session $slack]
    puts [format "PATH %s gate %s %.1f ps from %s to %s" $session $check $slack \
        [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
    if {$slack < 0} {
        puts [format "FAIL gate %s slack %.1f ps in %s" $check $slack $session]
        incr failures
    }
}
