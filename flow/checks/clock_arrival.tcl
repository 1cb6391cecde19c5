# Clock insertion delay, skew and port-register skew across both levels

set core_limit 595.0
set axi_limit 714.0
# Split of clk_core's insertion between the levels (partition budgets, clock split)
set top_share 370.0
set partition_share 225.0
set skew_limit 100.0
set port_skew_limit 25.0

# Late arrival of each register and memory clock pin, which carries the 5% late derate. The
# divider flop of clk_axi is clock generation: it is clocked from the root on purpose and is no
# sink of either tree, so it is left out of every group here.
proc sink_arrivals {clock} {
    set arrivals {}
    foreach pin [all_registers -clock $clock -clock_pins] {
        set name [get_full_name $pin]
        if {[string match u_ctrl.u_clocks.clk_axi_div* $name]} continue
        set arrival [get_property $pin arrival_max_rise]
        if {![string is double -strict $arrival]} continue
        dict set arrivals $name $arrival
    }
    return $arrivals
}

proc spread {values} {
    set sorted [lsort -real $values]
    return [list [lindex $sorted 0] [lindex $sorted end]]
}

set divider [get_cells -quiet u_ctrl.u_clocks.clk_axi_div*]
puts "note: the clk_axi divider flop ([llength $divider] cell) is clock generation and is left out of the sinks and the skew group"

# Arrival at each copy's registers
set core_arrivals [sink_arrivals clk_core]
foreach copy $copies {
    set values {}
    dict for {name arrival} $core_arrivals {
        if {[string match $copy/* $name]} { lappend values $arrival }
    }
    if {![llength $values]} {
        puts "FAIL $copy has no clk_core register"
        incr failures
        continue
    }
    lassign [spread $values] early late
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    puts [format "FIGURE clock_arrival_min_%s_%s_ps %.1f" $copy $corner $early]
    puts [format "FIGURE clock_arrival_mean_%s_%s_ps %.1f" $copy $corner $mean]
    puts [format "FIGURE clock_arrival_max_%s_%s_ps %.1f" $copy $corner $late]
}

if {$corner eq "SS"} {

    # Insertion delay from u_pll/clk_out
    set all_arrivals {}
    foreach {clock limit} [list clk_core $core_limit clk_axi $axi_limit] {
        set arrivals [sink_arrivals $clock]
        if {![dict size $arrivals]} {
            puts "FAIL $clock reaches no register"
            incr failures
            continue
        }
        set all_arrivals [dict merge $all_arrivals $arrivals]
        lassign [spread [dict values $arrivals]] early late
        set top_values {}
        set partition_values {}
        dict for {name arrival} $arrivals {
            if {[string match u_pg?/* $name]} { lappend partition_values $arrival } else { lappend top_values $arrival }
        }
        puts [format "FIGURE insertion_max_%s_ps %.1f" $clock $late]
        puts [format "FIGURE insertion_min_%s_ps %.1f" $clock $early]
        puts [format "FIGURE sinks_%s %d" $clock [dict size $arrivals]]
        foreach {level values} [list top $top_values partition $partition_values] {
            if {[llength $values]} {
                lassign [spread $values] low high
                puts [format "  %s %s: %d pins, %.1f to %.1f ps" $clock $level [llength $values] $low $high]
            }
        }
        if {$late > $limit} {
            puts [format "FAIL %s insertion %.1f ps, over %.0f ps" $clock $late $limit]
            incr failures
        }
    }

    # Every memory must be among the sinks.
    set macro_pins 0
    dict for {name arrival} $all_arrivals {
        set cell [get_cells -of_objects [get_pins $name]]
        if {[get_property $cell ref_name] in {fakeram_256x128 fakeregfile_128x64}} { incr macro_pins }
    }
    puts "FIGURE macro_clock_pins $macro_pins"
    if {$macro_pins != 32} {
        puts "FAIL $macro_pins macro clock pins found, 32 expected"
        incr failures
    }

    # Skew over both clocks and both levels
    if {[dict size $all_arrivals]} {
        lassign [spread [dict values $all_arrivals]] early late
        set skew [expr {$late - $early}]
        dict for {name arrival} $all_arrivals {
            if {$arrival == $early} { set early_pin $name }
            if {$arrival == $late} { set late_pin $name }
        }
        puts [format "FIGURE clock_skew_ps %.1f" $skew]
        puts "  earliest $early_pin, latest $late_pin"
        if {$skew > $skew_limit} {
            puts [format "FAIL skew %.1f ps, over %.0f ps" $skew $skew_limit]
            incr failures
        }
    }

    # Each level within its share of the insertion delay
    # The timer keeps no arrival on a hierarchical pin, so each copy's clock entry is read at the
    # cells that its clk port drives, a wire inside the port.
    foreach copy $copies {
        set entry {}
        foreach pin [get_pins -quiet -of_objects [get_nets -quiet $copy/clk]] {
            if {[get_property $pin is_hierarchical]} continue
            set arrival [get_property $pin arrival_max_rise]
            if {[string is double -strict $arrival] && abs($arrival) < 1e6} { lappend entry $arrival }
        }
        if {![llength $entry]} {
            puts "FAIL no clock arrival at the cells behind $copy/clk"
            incr failures
            continue
        }
        set pin_arrival [tcl::mathfunc::min {*}$entry]
        set inside {}
        dict for {name arrival} $core_arrivals {
            if {[string match $copy/* $name]} { lappend inside [expr {$arrival - $pin_arrival}] }
        }
        lassign [spread $inside] inside_early inside_late
        puts [format "  %s/clk at %.1f ps behind the pin, sinks %.1f to %.1f ps after it" \
            $copy $pin_arrival $inside_early $inside_late]
        if {$pin_arrival > $top_share} {
            puts [format "FAIL %s/clk at %.1f ps, over the top's share of %.0f ps" $copy $pin_arrival $top_share]
            incr failures
        }
        if {$inside_late > $partition_share} {
            puts [format "FAIL %s sinks %.1f ps after its clk pin, over the partition's share of %.0f ps" \
                $copy $inside_late $partition_share]
            incr failures
        }
    }
}

# Port-register skew
# Each interface's registers are the ends of its port paths: the first register behind an input
# and the last register before an output.
proc port_registers {inputs outputs} {
    set pins {}
    if {[llength $inputs]} {
        foreach end [get_fanout -from $inputs -endpoints_only] {
            lappend pins $end
        }
    }
    if {[llength $outputs]} {
        foreach start [get_fanin -to $outputs -startpoints_only] {
            lappend pins $start
        }
    }
    set cells {}
    foreach pin $pins {
        set name [get_full_name $pin]
        set slash [string last / $name]
        if {$slash > 0} { lappend cells [string range $name 0 [expr {$slash - 1}]] }
    }
    return [lsort -unique $cells]
}

# The partitions' ports are taken at their own pins, since the router's fanout walk does not
# pass from a top net into a partition.
set interfaces {}
foreach copy $copies {
    dict set interfaces ${copy}_south [list \
        [get_pins "$copy/in_valid\[*\] $copy/in_sop\[*\] $copy/in_eop\[*\] $copy/in_data\[*\]"] \
        [get_pins "$copy/in_credit\[*\] $copy/in_ready\[*\]"]]
    dict set interfaces ${copy}_north [list \
        [get_pins "$copy/gnt_valid\[*\] $copy/gnt_port\[*\]"] \
        [get_pins "$copy/req_vector\[*\] $copy/dep_valid\[*\] $copy/dep_data\[*\] $copy/evt_drop\[*\]"]]
}
dict set interfaces egress [list [get_ports {eg_credit[*]}] \
    [get_ports {eg_valid[*] eg_sop[*] eg_eop[*] eg_data[*] eg_ready[*]}]]
dict set interfaces axi [list \
    [get_ports {axi_awvalid axi_awaddr[*] axi_wvalid axi_wdata[*] axi_wstrb[*] axi_bready axi_arvalid axi_araddr[*] axi_rready}] \
    [get_ports {axi_awready axi_wready axi_bvalid axi_bresp[*] axi_arready axi_rvalid axi_rdata[*] axi_rresp[*]}]]

set clock_pin_arrival {}
foreach pin [all_registers -clock_pins] {
    set name [get_full_name $pin]
    set arrival [get_property $pin arrival_max_rise]
    if {[string is double -strict $arrival]} {
        dict set clock_pin_arrival [string range $name 0 [expr {[string last / $name] - 1}]] $arrival
    }
}

set worst_port_skew 0.0
dict for {name ends} $interfaces {
    lassign $ends inputs outputs
    set values {}
    foreach cell [port_registers $inputs $outputs] {
        if {[string match u_ctrl.u_clocks.clk_axi_div* $cell]} continue
        if {[dict exists $clock_pin_arrival $cell]} { lappend values [dict get $clock_pin_arrival $cell] }
    }
    if {![llength $values]} {
        puts "FAIL interface $name has no clocked register"
        incr failures
        continue
    }
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    set distance 0.0
    foreach value $values { set distance [expr {max($distance, abs($value - $mean))}] }
    set worst_port_skew [expr {max($worst_port_skew, $distance)}]
    puts [format "  %-11s %5d registers, mean %.1f ps, farthest %.1f ps from it" $name [llength $values] $mean $distance]
    if {$distance > $port_skew_limit} {
        puts [format "FAIL %s registers %.1f ps from their mean at %s, over %.0f ps" $name $distance $corner $port_skew_limit]
        incr failures
    }
}
puts [format "FIGURE port_skew_%s_ps %.1f" $corner $worst_port_skew]
