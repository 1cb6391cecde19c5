# Clock skew at the register files' inputs, split into tree skew and derate, one corner a session

foreach name {PLATFORM_DIR TOP_DIR PG_VIEWS SDC_FILE SPLIT_CORNER} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "SPLIT ERROR: $name is not set"
        exit 2
    }
}
set platform $::env(PLATFORM_DIR)
set top_dir $::env(TOP_DIR)
set pg_views $::env(PG_VIEWS)
set corner $::env(SPLIT_CORNER)
if {$corner ni {SS FF}} {
    puts "SPLIT ERROR: corner $corner is neither SS nor FF"
    exit 2
}
set script_dir [file dirname [file normalize [info script]]]
set lib_dir $platform/lib/NLDM
set libs {}
foreach flavour {RVT LVT SLVT} {
    lappend libs $lib_dir/asap7sc7p5t_SEQ_${flavour}_${corner}_nldm_220123.lib \
        $lib_dir/asap7sc7p5t_INVBUF_${flavour}_${corner}_nldm_220122.lib.gz \
        $lib_dir/asap7sc7p5t_SIMPLE_${flavour}_${corner}_nldm_211120.lib.gz \
        $lib_dir/asap7sc7p5t_AO_${flavour}_${corner}_nldm_211120.lib.gz \
        $lib_dir/asap7sc7p5t_OA_${flavour}_${corner}_nldm_211120.lib.gz
}
lappend libs $lib_dir/fakeregfile_128x64.lib \
    $pg_views/louvar_pg_[string tolower $corner].lib \
    $script_dir/../macros/louvar_pll/louvar_pll_[string tolower $corner].lib
set netlist $top_dir/7_final.v
set spef $top_dir/7_final.spef
foreach file [concat $libs $netlist $spef $::env(SDC_FILE)] {
    if {![file readable $file]} {
        puts "SPLIT ERROR: $file is missing"
        exit 2
    }
}

# Views, netlist and parasitics
foreach lib $libs {
    read_liberty $lib
}
read_verilog $netlist
link_design louvar_sch
read_spef $spef
set ::env(SIGNOFF_MODE) func
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

set register_files [lsort [lmap cell [get_cells -filter "ref_name == fakeregfile_128x64"] { get_full_name $cell }]]
if {![llength $register_files]} {
    puts "SPLIT ERROR: no register file in $netlist"
    exit 1
}

# Worst hold path into every register file input
# Both clock paths are copied out of the path ends first, since any later report frees them.
set input_pins {}
foreach name $register_files {
    foreach pin [get_pins $name/*] {
        if {[get_property $pin direction] eq "input" && ![get_property $pin is_clock]} {
            lappend input_pins $pin
        }
    }
}
set ends [find_timing_paths -path_delay min -to $input_pins -group_path_count 1000000 \
    -endpoint_path_count 1 -unique_paths_to_endpoint]
# The credit is read back from the required time with the specified 10 ps hold uncertainty. A
# different uncertainty makes every path fail the credit check below.
set hold_uncertainty 10.0
set paths {}
set unclocked 0
foreach end $ends {
    if {![$end is_check] || [get_property $end startpoint_clock] eq ""} {
        incr unclocked
        continue
    }
    set capture_pins [lmap pin [[$end target_clk_path] pins] { get_full_name $pin }]
    set launch_pins {}
    foreach pin [[[$end path] start_path] pins] {
        if {[get_property $pin direction] eq "input" || [llength $launch_pins]} {
            lappend launch_pins [get_full_name $pin]
        }
    }
    set hold_delay 0.0
    set previous ""
    foreach point [get_property $end points] {
        set pin_name [get_full_name [get_property $point pin]]
        set arrival [get_property $point arrival]
        if {$previous ne "" && [string match hold*/Y $pin_name]} {
            set hold_delay [expr {$hold_delay + $arrival - $previous}]
        }
        set previous $arrival
    }
    set capture [expr {[$end target_clk_delay] * 1e12}]
    set margin [expr {[$end margin] * 1e12}]
    set required [expr {[$end data_required_time] * 1e12}]
    lappend paths [dict create end [get_full_name [get_property $end endpoint]] \
        file [get_full_name [get_cells -of_objects [$end pin]]] \
        capture_pins $capture_pins launch_pins $launch_pins capture $capture margin $margin \
        credit [expr {$capture + $hold_uncertainty + $margin - $required}] \
        slack [get_property $end slack] hold_delay $hold_delay]
}
if {![llength $paths]} {
    puts "SPLIT ERROR: no register file input has a clocked hold path"
    exit 1
}

# Common clock pin
# The two clock paths part at the core clock mux, whose two PLL inputs come from different
# buffers, and join again at its output. The common pin is the last pin both paths pass before
# the sinks, as for the timer's reconvergence credit.
set derated {}
set annotated {}
foreach path $paths {
    set common ""
    foreach pin [dict get $path capture_pins] {
        if {$pin in [dict get $path launch_pins]} {
            set common $pin
            break
        }
    }
    if {$common eq ""} {
        puts "SPLIT ERROR: the clock paths to [dict get $path end] share no pin"
        exit 1
    }
    set capture_pin [lindex [dict get $path capture_pins] 0]
    set launch_pin [lindex [dict get $path launch_pins] 0]
    dict set path common $common
    dict set path file_stages [expr {[lsearch [dict get $path capture_pins] $common] / 2}]
    dict set path flop_stages [expr {[lsearch [dict get $path launch_pins] $common] / 2}]
    foreach pin [list $capture_pin $launch_pin $common] {
        if {![dict exists $derated $pin]} {
            dict set derated $pin [list [get_property [get_pins $pin] arrival_max_rise] \
                [get_property [get_pins $pin] arrival_min_rise]]
        }
    }
    dict set path capture_late [lindex [dict get $derated $capture_pin] 0]
    dict set path launch_early [lindex [dict get $derated $launch_pin] 1]
    dict set path common_late [lindex [dict get $derated $common] 0]
    dict set path common_early [lindex [dict get $derated $common] 1]
    lappend annotated $path
}
set paths $annotated

# Nominal arrivals and hold times, without any derate
unset_timing_derate
set nominal_margin {}
foreach end [find_timing_paths -path_delay min -to $input_pins -group_path_count 1000000 \
        -endpoint_path_count 1 -unique_paths_to_endpoint] {
    dict set nominal_margin [get_full_name [get_property $end endpoint]] [expr {[$end margin] * 1e12}]
}
set nominal {}
foreach pin [dict keys $derated] {
    dict set nominal $pin [list [get_property [get_pins $pin] arrival_max_rise] \
        [get_property [get_pins $pin] arrival_min_rise]]
}

# Split of every path
# skew = tree + spread + shared + unshared, where the tree term is the nominal difference below the
# common pin, spread the nominal late-to-early difference at it, and the last two the derate above
# and below it. The timer's credit must equal spread + shared, or the common pin is wrong.
set failed 0
set split {}
foreach path $paths {
    set capture_nominal [lindex [dict get $nominal [lindex [dict get $path capture_pins] 0]] 0]
    set launch_nominal [lindex [dict get $nominal [lindex [dict get $path launch_pins] 0]] 1]
    lassign [dict get $nominal [dict get $path common]] common_max common_min
    set capture_late [dict get $path capture_late]
    set launch_early [dict get $path launch_early]
    set common_late [dict get $path common_late]
    set common_early [dict get $path common_early]
    dict set path skew [expr {$capture_late - $launch_early}]
    dict set path tree [expr {($capture_nominal - $common_max) - ($launch_nominal - $common_min)}]
    dict set path spread [expr {$common_max - $common_min}]
    dict set path shared [expr {($common_late - $common_max) + ($common_min - $common_early)}]
    dict set path unshared [expr {($capture_late - $common_late) - ($capture_nominal - $common_max) \
        + ($launch_nominal - $common_min) - ($launch_early - $common_early)}]
    set end_name [dict get $path end]
    if {![dict exists $nominal_margin $end_name]} {
        puts "SPLIT ERROR: $end_name has no hold path without derates"
        exit 1
    }
    dict set path view [expr {[dict get $path margin] - [dict get $nominal_margin $end_name]}]
    dict set path net [expr {[dict get $path skew] - [dict get $path credit]}]
    if {abs([dict get $path capture] - $capture_late) > 0.05} {
        if {[incr failed] <= 5} {
            puts [format "SPLIT ERROR: %s: capture clock %.2f ps on the path, %.2f ps at the pin" \
                $end_name [dict get $path capture] $capture_late]
        }
    }
    if {abs([dict get $path credit] - ($common_late - $common_early)) > 0.05} {
        if {[incr failed] <= 5} {
            puts [format "SPLIT ERROR: %s: credit %.2f ps from the timer, %.2f ps at %s" $end_name \
                [dict get $path credit] [expr {$common_late - $common_early}] [dict get $path common]]
        }
    }
    lappend split $path
}
if {$failed} {
    puts "SPLIT FAIL: $failed checks on [llength $paths] paths do not close"
    exit 1
}

# Tables
proc mean {values} {
    expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}
set columns {skew tree spread shared unshared credit net view slack hold_delay file_stages flop_stages}
proc table_row {label group} {
    set row [format "%-38s %5d %5d" $label [llength $group] \
        [llength [lsearch -all -inline -not -exact [lmap path $group { dict get $path hold_delay }] 0.0]]]
    foreach column $::columns {
        append row [format " %*.1f" [expr {max(8, [string length $column])}] \
            [mean [lmap path $group { dict get $path $column }]]]
    }
    return $row
}

puts "\nREGISTER FILE CLOCK SPLIT at $corner (ps, means over each file's inputs)"
puts "skew = tree + spread + shared + unshared; net = skew - credit; view is the derate on the hold check"
puts [format "%-38s %5s %5s%s" "register file" ends held [join [lmap column $columns {
    format " %*s" [expr {max(8, [string length $column])}] $column
}] ""]]
set by_file {}
foreach path $split {
    dict lappend by_file [dict get $path file] $path
}
foreach name $register_files {
    if {![dict exists $by_file $name]} {
        puts "SPLIT ERROR: $name has no clocked hold path"
        exit 1
    }
    puts [table_row $name [dict get $by_file $name]]
}
puts [table_row "mean, every input" $split]
set held [lmap path $split { expr {[dict get $path hold_delay] > 0 ? $path : [continue]} }]
if {[llength $held]} {
    puts [table_row "mean, inputs with hold cells" $held]
}
if {$unclocked} {
    puts "$unclocked register file inputs have no clocked start and are left out"
}

# Where the clock pins join the tree
puts "\nCOMMON PINS (paths, mean stages from it to the file and to the launching register)"
set by_common {}
foreach path $split {
    dict lappend by_common [dict get $path common] $path
}
foreach common [lsort [dict keys $by_common]] {
    set group [dict get $by_common $common]
    puts [format "%-40s %5d %5.1f %5.1f" $common [llength $group] \
        [mean [lmap path $group { dict get $path file_stages }]] \
        [mean [lmap path $group { dict get $path flop_stages }]]]
}
puts [format "SPLIT %s ends %d skew %.1f tree %.1f spread %.1f shared %.1f unshared %.1f credit %.1f net %.1f view %.1f" \
    $corner [llength $split] {*}[lmap column {skew tree spread shared unshared credit net view} {
        mean [lmap path $split { dict get $path $column }]
    }]]
