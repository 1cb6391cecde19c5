# Bound on the PLL's lock at both synchronizer first stages

set lock_pin [get_pins -quiet u_pll/lock]
if {[llength $lock_pin] != 1} {
    puts "FLAT ERROR: no pin u_pll/lock in $session"
    incr failures
    return
}

# First stages, found through the buffers and inverters that the layout put on the lock net
set first_stages {}
set nets [list [get_nets -of_objects $lock_pin]]
while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
        if {[get_property $load is_hierarchical]} continue
        set cell [get_cells -of_objects $load]
        set master [get_lib_cells -of_objects $cell]
        if {[get_property $master is_buffer] || [get_property $master is_inverter]} {
            foreach output [get_pins -of_objects $cell -filter "direction == output"] {
                lappend nets [get_nets -of_objects $output]
            }
        } elseif {[llength [get_pins -quiet -of_objects $cell -filter is_register_clock]]} {
            lappend first_stages $load
        } else {
            puts "FAIL lock reaches [get_full_name $load], which is neither a buffer nor a register, in $session"
            incr failures
        }
    }
}

# lock feeds the sequencer's synchronizer and the status register's, and nothing else.
if {[llength $first_stages] != 2} {
    puts "FAIL lock reaches [llength $first_stages] registers in $session, not the two synchronizers"
    incr failures
}

# The timer lists both first stages as unconstrained endpoints, because no clocked path reaches
# them, while it still times them against the bound from the pin. So the bound's own path decides:
# a first stage without one is open.
foreach stage $first_stages {
    set endpoint [get_full_name $stage]
    set name [get_full_name [get_cells -of_objects $stage]]
    regexp {(u_sync_\w+)\.} $name -> name
    set name [regsub -all {[^A-Za-z0-9_]} $name _]

    set path [lindex [find_timing_paths -from $lock_pin -to $stage -path_delay max] 0]
    set slack [expr {$path eq "" ? "" : [get_property $path slack]}]
    if {![string is double -strict $slack] || abs($slack) > 1e6} {
        puts "FAIL lock first stage $endpoint is unconstrained in $session"
        incr failures
        continue
    }
    puts [format "FIGURE flat_lock_slack_%s_%s_ps %.1f" $session $name $slack]
    puts [format "PATH %s lock %.1f ps from u_pll/lock to %s" $session $slack $endpoint]
    if {$slack < 0} {
        puts [format "FAIL lock bound missed by %.1f ps at %s in %s" [expr {-$slack}] $endpoint $session]
        report_checks -from $lock_pin -to $stage -path_delay max -fields {slew cap fanout} -digits 1
        incr failures
    }
}
