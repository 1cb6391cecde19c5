# Hold buffers of the plane top or the port group by the path group they serve, at one corner of
# the functional mode

set platform $::env(PLATFORM_DIR)
set layout $::env(HOLD_LAYOUT)
set design louvar_sch
if {[info exists ::env(DESIGN)]} { set design $::env(DESIGN) }
if {$design ni {louvar_sch louvar_pg}} {
    puts "HOLD ERROR: no path groups for $design"
    exit 2
}
set spef ""
if {[info exists ::env(HOLD_SPEF)]} { set spef $::env(HOLD_SPEF) }
set corner FF
if {[info exists ::env(HOLD_CORNER)]} { set corner $::env(HOLD_CORNER) }
set report_dir [file dirname $layout]
if {[info exists ::env(HOLD_REPORT_DIR)]} { set report_dir $::env(HOLD_REPORT_DIR) }

# Macro views of the level
if {$design eq "louvar_sch"} {
    set pg_views $::env(PG_VIEWS)
    set macro_lefs [list $platform/lef/fakeregfile_128x64.lef $pg_views/louvar_pg.lef \
        [file dirname [info script]]/../macros/louvar_pll/louvar_pll.lef]
    set macro_libs [list $platform/lib/NLDM/fakeregfile_128x64.lib $pg_views/louvar_pg_[string tolower $corner].lib \
        [file dirname [info script]]/../macros/louvar_pll/louvar_pll_[string tolower $corner].lib]
} else {
    set macro_lefs [list $platform/lef/fakeram_256x128.lef]
    set macro_libs [list $platform/lib/NLDM/fakeram_256x128.lib]
}

foreach file [concat $layout $spef $::env(SDC_FILE) $macro_lefs $macro_libs] {
    if {![file readable $file]} {
        puts "HOLD ERROR: $file is missing"
        exit 2
    }
}

# Physical views and layout
# The router's own databases carry a newer schema than OpenROAD reads, so its DEF is taken then.
if {[file extension $layout] eq ".odb"} {
    read_db $layout
} else {
    read_lef $platform/lef/asap7_tech_1x_201209.lef
    foreach flavour {R L SL} {
        read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
    }
    foreach lef $macro_lefs { read_lef $lef }
}

# Timing views of one corner
set lib_dir $platform/lib/NLDM
foreach flavour {RVT LVT SLVT} {
    read_liberty $lib_dir/asap7sc7p5t_SEQ_${flavour}_${corner}_nldm_220123.lib
    read_liberty $lib_dir/asap7sc7p5t_INVBUF_${flavour}_${corner}_nldm_220122.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${flavour}_${corner}_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_AO_${flavour}_${corner}_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_OA_${flavour}_${corner}_nldm_211120.lib.gz
}
foreach lib $macro_libs { read_liberty $lib }

if {[file extension $layout] ne ".odb"} {
    read_def $layout
}

# Parasitics
# Without a SPEF the wires are estimated from placement, as the clock tree stage's hold repair saw them.
if {$spef ne ""} {
    read_spef $spef
} else {
    source $platform/setRC.tcl
    estimate_parasitics -placement
}

set ::env(SIGNOFF_MODE) func
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

# Path groups
# The first group whose rule holds takes the path. A rule names the kinds of the path's start and
# end (any for either), or asks for two different clocks.
if {$design eq "louvar_sch"} {
    set groups {
        crossing      {clocks differ}
        scan          {start {scan_port partition_scan} end any}
        scan          {start any end {scan_pin partition_scan scan_port}}
        register_file {start any end register_file}
        axi_input     {start axi_port end any}
        link_port     {start link_port end any}
        link_port     {start any end output_port}
        partition_top {start partition end any}
        top_partition {start any end partition}
        other         {start any end any}
    }
} else {
    set groups {
        crossing      {clocks differ}
        scan          {start scan_port end any}
        scan          {start any end {scan_pin scan_port}}
        sram_input    {start any end sram}
        sram_output   {start sram end any}
        control_input {start control_port end any}
        ingress_input {start ingress_port end any}
        north_input   {start north_port end any}
        output_port   {start any end output_port}
        register      {start any end any}
    }
}
set group_order {}
foreach {name rule} $groups {
    if {$name ni $group_order} { lappend group_order $name }
}

set scan_port_names [lmap port [get_ports {scan_in[*] scan_out[*]}] { get_full_name $port }]
if {$design eq "louvar_sch"} {
    set axi_ports [get_ports {axi_awvalid axi_awaddr[*] axi_wvalid axi_wdata[*] axi_wstrb[*] axi_bready axi_arvalid axi_araddr[*] axi_rready}]
    set axi_names [lmap port $axi_ports { get_full_name $port }]
    set partition_scan_pins {scan_in* scan_out* scan_en}
} else {
    set control_names [lmap port [get_ports {rst scan_en}] { get_full_name $port }]
    set ingress_names [lmap port [get_ports {in_valid[*] in_sop[*] in_eop[*] in_data[*]}] { get_full_name $port }]
}

proc port_kind {name} {
    if {$name in $::scan_port_names} { return scan_port }
    if {[get_property [get_ports $name] direction] eq "output"} { return output_port }
    if {$::design eq "louvar_sch"} {
        if {$name in $::axi_names} { return axi_port }
        return link_port
    }
    if {$name in $::control_names} { return control_port }
    if {$name in $::ingress_names} { return ingress_port }
    return north_port
}

proc pin_kind {name} {
    if {[llength [get_ports -quiet $name]]} { return [port_kind $name] }
    set pin [get_pins $name]
    set master [get_property [get_cells -of_objects $pin] ref_name]
    set port_name [get_property $pin lib_pin_name]
    if {$master eq "louvar_pg"} {
        foreach pattern $::partition_scan_pins {
            if {[string match $pattern $port_name]} { return partition_scan }
        }
        return partition
    }
    if {$master eq "fakeregfile_128x64"} { return register_file }
    if {$master eq "fakeram_256x128"} { return sram }
    if {$port_name eq "SI"} { return scan_pin }
    return register
}

proc kind_matches {kind allowed} {
    expr {$allowed eq "any" || $kind in $allowed}
}

proc path_group {start_kind end_kind start_clock end_clock} {
    foreach {name rule} $::groups {
        if {[dict exists $rule clocks]} {
            if {$start_clock ne "" && $end_clock ne "" && $start_clock ne $end_clock} { return $name }
            continue
        }
        if {[kind_matches $start_kind [dict get $rule start]] && [kind_matches $end_kind [dict get $rule end]]} {
            return $name
        }
    }
    error "no group for $start_kind to $end_kind"
}

# Launch clock arrival
# At a register or partition it is the early arrival at its clock pin. At a port it is the
# reference of the input delay, which the data arrival then holds.
proc launch_arrival {start_name} {
    if {[llength [get_ports -quiet $start_name]]} { return "" }
    set cell [get_full_name [get_cells -of_objects [get_pins $start_name]]]
    foreach name {CLK clk rclk} {
        set pin [get_pins -quiet $cell/$name]
        if {[llength $pin]} {
            return [get_property $pin arrival_min_rise]
        }
    }
    return ""
}

set hold_cells [get_cells hold*]
if {![llength $hold_cells]} {
    puts "HOLD ERROR: no hold buffers in $layout"
    exit 2
}
set hold_names {}
foreach cell $hold_cells {
    dict set hold_names [get_full_name $cell] 1
}
puts [format "hold buffers %d, registers %d, endpoints %d" [llength $hold_cells] \
    [llength [all_registers -edge_triggered]] [llength [sta::endpoints]]]

# Worst hold path of every endpoint
# Everything is copied out of the path ends first, since any later report frees them.
set uncertainty 10.0
set ends [find_timing_paths -path_delay min -group_path_count 1000000 -endpoint_path_count 1 -unique_paths_to_endpoint]
set raw {}
foreach end $ends {
    set start_clock [get_property $end startpoint_clock]
    set end_clock [get_property $end endpoint_clock]
    set capture [expr {[$end target_clk_delay] * 1e12}]
    set margin [expr {[$end margin] * 1e12}]
    set required [expr {[$end data_required_time] * 1e12}]
    set points {}
    foreach point [get_property $end points] {
        lappend points [get_full_name [get_property $point pin]] [get_property $point arrival]
    }
    lappend raw [dict create start [get_full_name [get_property $end startpoint]] \
        end [get_full_name [get_property $end endpoint]] \
        start_clock [expr {$start_clock eq "" ? "" : [get_name $start_clock]}] \
        end_clock [expr {$end_clock eq "" ? "" : [get_name $end_clock]}] \
        slack [get_property $end slack] capture $capture margin $margin \
        reconvergence [expr {[$end is_check] ? $capture + $uncertainty + $margin - $required : 0.0}] \
        points $points]
}

set paths {}
set kinds {}
foreach path $raw {
    set buffers {}
    set hold_delay 0.0
    set points [dict get $path points]
    set previous_arrival [lindex $points 1]
    foreach {pin_name arrival} $points {
        set instance [file dirname $pin_name]
        if {[dict exists $hold_names $instance] && [string match */Y $pin_name]} {
            lappend buffers $instance
            set hold_delay [expr {$hold_delay + $arrival - $previous_arrival}]
        }
        set previous_arrival $arrival
    }
    set start_name [dict get $path start]
    set end_name [dict get $path end]
    foreach name [list $start_name $end_name] {
        if {![dict exists $kinds $name]} { dict set kinds $name [pin_kind $name] }
    }
    dict set path group [path_group [dict get $kinds $start_name] [dict get $kinds $end_name] \
        [dict get $path start_clock] [dict get $path end_clock]]
    dict set path launch [launch_arrival $start_name]
    dict set path data [lindex $points 1]
    dict set path hold_delay $hold_delay
    dict set path buffers $buffers
    dict unset path points
    dict set paths $end_name $path
}
puts "endpoints with a hold path: [dict size $paths]"

# Buffers to groups
# A buffer on an endpoint's worst path takes that path. One that lies off every worst path takes
# the worst path among the endpoints that it reaches.
set buffer_path {}
dict for {end_name path} $paths {
    foreach buffer [dict get $path buffers] {
        if {![dict exists $buffer_path $buffer]
                || [dict get $paths [dict get $buffer_path $buffer] slack] > [dict get $path slack]} {
            dict set buffer_path $buffer $end_name
        }
    }
}
# Timed endpoints in the fanout of a pin, through combinational cells
proc reached_endpoints {pin_name} {
    set found {}
    set visited {}
    set queue [list $pin_name]
    while {[llength $queue] && [dict size $visited] < 5000} {
        set queue [lassign $queue driver]
        set net [get_nets -quiet -of_objects [get_pins $driver]]
        if {![llength $net]} continue
        foreach port [get_ports -quiet -of_objects $net] {
            if {[get_property $port direction] eq "output"} { lappend found [get_full_name $port] }
        }
        foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
            set load_name [get_full_name $load]
            if {[dict exists $visited $load_name]} continue
            dict set visited $load_name 1
            if {[dict exists $::paths $load_name]} {
                lappend found $load_name
                continue
            }
            set cell [get_cells -of_objects $load]
            if {[llength [get_pins -quiet [get_full_name $cell]/CLK]]} continue
            foreach output [get_pins -quiet -of_objects $cell -filter "direction == output"] {
                lappend queue [get_full_name $output]
            }
        }
    }
    return $found
}

set off_path 0
set unreached {}
dict for {buffer unused} $hold_names {
    if {[dict exists $buffer_path $buffer]} continue
    set worst ""
    foreach name [reached_endpoints $buffer/Y] {
        if {[dict exists $paths $name]
                && ($worst eq "" || [dict get $paths $name slack] < [dict get $paths $worst slack])} {
            set worst $name
        }
    }
    if {$worst eq ""} {
        lappend unreached $buffer
        continue
    }
    dict set buffer_path $buffer $worst
    incr off_path
}
puts "buffers off every worst path, placed by their endpoints: $off_path"
if {[llength $unreached]} {
    puts "HOLD ERROR: [llength $unreached] buffers reach no timed endpoint, such as [lindex $unreached 0]"
    exit 1
}

# Figures by group
# Skew is the capture clock's late arrival less the launch clock's early one, before reconvergence
# credit. The miss is the slack with the path's hold buffers taken out, counted by their cell delays.
proc mean {values} {
    if {![llength $values]} { return "" }
    expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}
proc figure {value} {
    expr {$value eq "" ? "-" : [format %.1f $value]}
}

set counts {}
set samples {}
set served {}
foreach name $group_order {
    dict set counts $name 0
    dict set samples $name {}
}
dict for {buffer end_name} $buffer_path {
    set group [dict get $paths $end_name group]
    dict incr counts $group
    dict lappend samples $group [list $buffer $end_name]
    dict set served $end_name 1
}

set figures {}
foreach name $group_order {
    dict set figures $name [dict create ends {} launch {} data {} capture {} margin {} reconvergence {} \
        skew {} miss {}]
}
dict for {end_name unused} $served {
    set path [dict get $paths $end_name]
    set entry [dict get $figures [dict get $path group]]
    set launch [dict get $path launch]
    dict lappend entry ends $end_name
    dict lappend entry data [dict get $path data]
    dict lappend entry capture [dict get $path capture]
    dict lappend entry margin [dict get $path margin]
    dict lappend entry reconvergence [dict get $path reconvergence]
    dict lappend entry miss [expr {[dict get $path slack] - [dict get $path hold_delay]}]
    if {$launch ne ""} {
        dict lappend entry launch $launch
        dict lappend entry skew [expr {[dict get $path capture] - $launch}]
    }
    dict set figures [dict get $path group] $entry
}

set table [format "%-14s %8s %9s %8s %8s %8s %8s %8s %8s %8s" group buffers endpoints launch data \
    capture hold crpr skew miss]
puts "\nHOLD GROUPS at $corner (ps, means over the endpoints that hold buffers serve)"
puts $table
set total 0
foreach name $group_order {
    set entry [dict get $figures $name]
    set count [dict get $counts $name]
    incr total $count
    puts [format "%-14s %8d %9d %8s %8s %8s %8s %8s %8s %8s" $name $count [llength [dict get $entry ends]] \
        [figure [mean [dict get $entry launch]]] [figure [mean [dict get $entry data]]] \
        [figure [mean [dict get $entry capture]]] [figure [mean [dict get $entry margin]]] \
        [figure [mean [dict get $entry reconvergence]]] [figure [mean [dict get $entry skew]]] \
        [figure [mean [dict get $entry miss]]]]
    puts "HOLD_GROUP $name $count"
}
puts [format "%-14s %8d" total $total]
if {$total != [llength $hold_cells]} {
    puts "HOLD ERROR: $total buffers placed in groups of [llength $hold_cells]"
    exit 1
}

# Typical path of each group
# The sample is the buffer whose endpoint missed by the median amount among the group's.
set report [file join $report_dir hold_groups_[string tolower $corner].rpt]
file mkdir $report_dir
set channel [open $report w]
foreach name $group_order {
    set group_samples [dict get $samples $name]
    if {![llength $group_samples]} continue
    set ranked [lsort -real -index 1 [lmap sample $group_samples {
        set end_name [lindex $sample 1]
        list [lindex $sample 0] [expr {[dict get $paths $end_name slack] - [dict get $paths $end_name hold_delay]}]
    }]]
    set buffer [lindex $ranked [expr {[llength $ranked] / 2}] 0]
    sta::redirect_string_begin
    report_checks -path_delay min -through [get_pins $buffer/A] -format full_clock_expanded -digits 1
    set path_report [sta::redirect_string_end]
    puts $channel "\n#### $name: [llength $group_samples] buffers, sample $buffer"
    puts $channel $path_report

    # Worst endpoints of the group
    # These are the ends that missed most before their hold buffers, with the clock figures behind it.
    set ends [lsort -real -index 1 [lmap end_name [dict get $figures $name ends] {
        list $end_name [expr {[dict get $paths $end_name slack] - [dict get $paths $end_name hold_delay]}]
    }]]
    puts $channel [format "%-8s %-8s %-8s %-8s %-8s %-8s %-8s  %s" miss launch capture skew hold crpr data "start > end"]
    foreach entry [lrange $ends 0 4] {
        set path [dict get $paths [lindex $entry 0]]
        set launch [dict get $path launch]
        puts $channel [format "%-8s %-8s %-8s %-8s %-8s %-8s %-8s  %s > %s" [figure [lindex $entry 1]] [figure $launch] \
            [figure [dict get $path capture]] [figure [expr {$launch eq "" ? "" : [dict get $path capture] - $launch}]] \
            [figure [dict get $path margin]] [figure [dict get $path reconvergence]] [figure [dict get $path data]] \
            [dict get $path start] [lindex $entry 0]]
    }
}
close $channel
puts "typical and worst paths: $report"
