# Kit views, corners and shared procedures for every layout stage

set platform $::env(PLATFORM_DIR)
set block_dir $::env(BLOCK_DIR)
set design $::env(DESIGN)
set sdc_file $::env(SDC_FILE)
set flavours {R L SL}

proc flow_hook {name} {
    if {![info exists ::env(FLOW_HOOKS)]} { return }
    set script $::env(FLOW_HOOKS)/$name.tcl
    if {[file exists $script]} { uplevel #0 [list source $script] }
}

proc corner_libs {corner} {
    set dir $::platform/lib/NLDM
    set libs {}
    foreach flavour {RVT LVT SLVT} {
        lappend libs $dir/asap7sc7p5t_SEQ_${flavour}_${corner}_nldm_220123.lib
        lappend libs $dir/asap7sc7p5t_INVBUF_${flavour}_${corner}_nldm_220122.lib.gz
        lappend libs $dir/asap7sc7p5t_SIMPLE_${flavour}_${corner}_nldm_211120.lib.gz
        lappend libs $dir/asap7sc7p5t_AO_${flavour}_${corner}_nldm_211120.lib.gz
        lappend libs $dir/asap7sc7p5t_OA_${flavour}_${corner}_nldm_211120.lib.gz
    }
    return $libs
}

# Corners
# Setup is closed at SS and hold at SS and FF. Abstract views are written one corner a session.
set corners {SS FF}
if {[info exists ::env(CORNERS)]} { set corners $::env(CORNERS) }
define_corners {*}$corners
foreach corner $corners {
    foreach lib [corner_libs $corner] { read_liberty -corner $corner $lib }
    foreach lib $::env(MACRO_LIBS) { read_liberty -corner $corner $lib }
}

proc read_physical_views {} {
    read_lef $::platform/lef/asap7_tech_1x_201209.lef
    foreach flavour $::flavours {
        read_lef $::platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
    }
    foreach lef $::env(MACRO_LEFS) { read_lef $lef }
}

# After the clock tree the SDC is read with propagated clocks, and its port budgets then count
# from the mean arrival at the registers.
proc read_stage {name} {
    read_db $::block_dir/$name.odb
    if {[lsearch -exact {5_cts 6_route 7_final} $name] >= 0} {
        set ::clock_tree_built 1
    }
    read_sdc $::sdc_file
    if {[info exists ::clock_tree_built]} {
        set_propagated_clock [all_clocks]
    }
    source $::platform/setRC.tcl
    flow_hook after_sdc
}

proc write_stage {name} {
    write_db $::block_dir/$name.odb
    write_def $::block_dir/$name.def
    write_verilog $::block_dir/$name.v
}

proc report_stage {name} {
    set report $::block_dir/reports/$name.txt
    file mkdir [file dirname $report]
    set channel [open $report w]
    foreach corner $::corners {
        puts $channel "corner $corner"
        puts $channel "  wns [sta::worst_slack -max -corner $corner]"
        puts $channel "  tns [sta::total_negative_slack -max -corner $corner]"
        puts $channel "  hold_wns [sta::worst_slack -min -corner $corner]"
    }
    puts $channel "instances [llength [[ord::get_db_block] getInsts]]"
    puts $channel "design_area [sta::format_area [rsz::design_area] 2]"
    puts $channel "utilization [format %.3f [rsz::utilization]]"
    close $channel
    report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -digits 1 \
        > $::block_dir/reports/$name.setup.txt
    report_checks -path_delay min -group_path_count 5 -digits 1 > $::block_dir/reports/$name.hold.txt
    report_tns -digits 1
    report_wns -digits 1
    report_worst_slack -min -digits 1
}
