# Clock insertion delay and skew across both levels, flat, with extracted parasitics at SS

set platform $::env(PLATFORM_DIR)
set top_dir $::env(TOP_DIR)
set pg_dir $::env(PG_DIR)
set core_limit 595.0
set axi_limit 714.0
set skew_limit 100.0

# Views
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
foreach lef $::env(MACRO_LEFS) {
    read_lef $lef
}
set lib_dir $platform/lib/NLDM
foreach flavour {RVT LVT SLVT} {
    read_liberty $lib_dir/asap7sc7p5t_SEQ_${flavour}_SS_nldm_220123.lib
    read_liberty $lib_dir/asap7sc7p5t_INVBUF_${flavour}_SS_nldm_220122.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${flavour}_SS_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_AO_${flavour}_SS_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_OA_${flavour}_SS_nldm_211120.lib.gz
}
foreach lib $::env(MACRO_LIBS) {
    read_liberty $lib
}

# Both netlists, the partition four times, each copy with its own parasitics
read_verilog $pg_dir/7_final.v
read_verilog $top_dir/7_final.v
link_design -hier louvar_sch
read_spef $top_dir/7_final.spef
foreach copy {u_pg0 u_pg1 u_pg2 u_pg3} {
    read_spef -path $copy $pg_dir/7_final.spef
}
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

# Latency of every register and memory clock pin, midway between early and late. The clk_axi
# divider is clock generation, clocked from the root on purpose, and is no sink of the tree.
proc latencies {clock} {
    set found {}
    foreach pin [all_registers -clock $clock -clock_pins] {
        if {[string match *clk_axi_div* [get_full_name $pin]]} continue
        set late [get_property $pin arrival_max_rise]
        set early [get_property $pin arrival_min_rise]
        if {$late eq "" || $early eq ""} continue
        lappend found [list [get_full_name $pin] [expr {($late + $early) / 2}]]
    }
    return $found
}

set failed 0
foreach {clock limit} [list clk_core $core_limit clk_axi $axi_limit] {
    set found [latencies $clock]
    if {![llength $found]} {
        puts "FAIL $clock reaches no register"
        incr failed
        continue
    }
    set sorted [lsort -real -index 1 $found]
    lassign [lindex $sorted 0] early_pin early
    lassign [lindex $sorted end] late_pin late
    set levels {}
    foreach entry $found {
        lassign $entry pin value
        set level [expr {[string match u_pg?/* $pin] ? "partition" : "top"}]
        dict lappend levels $level $value
    }
    puts [format "%s: %d clock pins, %.1f to %.1f ps from u_pll/clk_out, skew %.1f ps" \
        $clock [llength $found] $early $late [expr {$late - $early}]]
    puts "  earliest $early_pin, latest $late_pin"
    dict for {level values} $levels {
        set values [lsort -real $values]
        puts [format "  %s: %d pins, %.1f to %.1f ps" $level [llength $values] [lindex $values 0] [lindex $values end]]
    }
    if {$late > $limit} {
        puts [format "FAIL %s reaches %s at %.1f ps, over %.0f ps" $clock $late_pin $late $limit]
        incr failed
    }
    if {$clock eq "clk_core" && $late - $early > $skew_limit} {
        puts [format "FAIL %s skew %.1f ps, over %.0f ps" $clock [expr {$late - $early}] $skew_limit]
        incr failed
    }
}
foreach copy {u_pg0 u_pg1 u_pg2 u_pg3} {
    set pin [get_pins $copy/clk]
    puts [format "%s/clk: %.1f ps" $copy [expr {([get_property $pin arrival_max_rise] + [get_property $pin arrival_min_rise]) / 2}]]
}
puts [expr {$failed ? "INSERTION DELAY FAIL" : "INSERTION DELAY PASS"}]
exit [expr {$failed ? 1 : 0}]
