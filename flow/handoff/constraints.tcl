# Stand-alone constraints of one level and mode, resolved on the final layout

source [file dirname [info script]]/load.tcl

# Commands used while the constraints are read
set used {}
foreach command {create_clock create_generated_clock set_clock_uncertainty set_clock_latency
        set_case_analysis set_disable_timing set_disable_inferred_clock_gating set_false_path
        set_max_delay set_min_delay set_multicycle_path set_clock_groups set_timing_derate
        set_input_delay set_output_delay set_load set_driving_cell} {
    trace add execution $command enter [list apply {{command args} { dict incr ::used $command }} $command]
}

# The timer does not write set_disable_inferred_clock_gating, so the cells are recorded here and
# written after the rest.
set ungated {}
rename set_disable_inferred_clock_gating handoff_disable_inferred_clock_gating
proc set_disable_inferred_clock_gating {objects} {
    foreach cell [get_cells $objects] {
        lappend ::ungated [get_full_name $cell]
    }
    handoff_disable_inferred_clock_gating $objects
}

set mode $::env(HANDOFF_MODE)
set ::env(SIGNOFF_MODE) $mode
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

# The timer writes every object and value as it resolved them, the reference pins of the port
# budgets included, so the file needs neither the sign-off helper nor SIGNOFF_MODE.
set out $::env(HANDOFF_OUT)
write_sdc -digits 4 $out
set channel [open $out a]
foreach cell [lsort -unique $ungated] {
    puts $channel "set_disable_inferred_clock_gating \[get_cells {$cell}\]"
}
close $channel

# Every command that the constraints used must be in the written file.
set channel [open $out]
set written [read $channel]
close $channel
set missing 0
foreach command [dict keys $used] {
    if {![regexp -line "^$command " $written]} {
        puts "HANDOFF ERROR: $out has no $command, which the constraints use"
        incr missing
    }
}
if {$missing} {
    exit 1
}
puts "HANDOFF wrote $out with the clocks [lsort [lmap clock [all_clocks] {get_name $clock}]]"
