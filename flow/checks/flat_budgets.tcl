# Worst slack through each port group of each partition copy, setup at SS and hold at SS and FF

set port_groups {
    ingress_in    {in_valid* in_sop* in_eop* in_data*}
    ingress_out   {in_credit* in_ready*}
    grant         {gnt_valid* gnt_port*}
    request       {req_vector*}
    departure     {dep_valid* dep_data*}
    voq_limit     {cfg_voq_limit*}
    drop_events   {evt_drop*}
    reset_scan_en {rst scan_en}
    scan          {scan_in* scan_out*}
}

set kinds {min}
if {$corner eq "SS"} {
    set kinds {max min}
}

foreach kind $kinds {
    set check [expr {$kind eq "max" ? "setup" : "hold"}]
    foreach {group patterns} $port_groups {
        foreach copy $copies {
            set pins {}
            foreach pattern $patterns {
                lappend pins {*}[get_pins -quiet $copy/$pattern]
            }
            if {![llength $pins]} {
                puts "FLAT ERROR: no pins of $group on $copy"
                incr failures
                continue
            }
            set paths [find_timing_paths -through $pins -path_delay $kind -sort_by_slack -group_path_count 1]
            if {![llength $paths]} {
                puts "FLAT ERROR: no timed path through $group of $copy ($check, $session)"
                incr failures
                continue
            }
            set slack [get_property [lindex $paths 0] slack]
            puts [format "BUDGET %s %s %s %s %.1f" $session $check $group $copy $slack]
            if {$slack < 0} {
                puts [format "FAIL %s budget of %s on %s: %.1f ps" $check $group $copy $slack]
                incr failures
            }
        }
    }
}
