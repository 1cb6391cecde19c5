# Both levels linked flat with extracted parasitics, one mode and one corner a session

set platform $::env(PLATFORM_DIR)
set top_dir $::env(TOP_DIR)
set pg_dir $::env(PG_DIR)
set mode $::env(CHECK_MODE)
set corner $::env(CHECK_CORNER)
set checks $::env(CHECKS)
set copies {u_pg0 u_pg1 u_pg2 u_pg3}

foreach file [list $pg_dir/7_final.v $pg_dir/7_final.spef $top_dir/7_final.v $top_dir/7_final.spef $::env(SDC_FILE)] {
    if {![file readable $file]} {
        puts "FLAT ERROR: $file is missing"
        exit 2
    }
}

# Physical views
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
foreach lef $::env(MACRO_LEFS) {
    read_lef $lef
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
foreach lib $::env(MACRO_LIBS) {
    read_liberty [string map [list CORNER [string tolower $corner]] $lib]
}

# Netlists and parasitics
# The partition's netlist is read first, so that each of the four instances resolves to it and
# not to a black box.
read_verilog $pg_dir/7_final.v
read_verilog $top_dir/7_final.v
link_design -hier louvar_sch

# Each copy must hold the partition's cells, not a black box.
foreach copy $copies {
    set inside [llength [get_cells -quiet $copy/*]]
    if {![string match louvar_pg* [get_property [get_cells $copy] ref_name]] || $inside < 1000} {
        puts "FLAT ERROR: $copy holds $inside cells, not the partition netlist"
        exit 2
    }
}
read_spef $top_dir/7_final.spef
foreach copy $copies {
    read_spef -path $copy $pg_dir/7_final.spef
}

# Constraints of the mode, behind the built tree
set ::env(SIGNOFF_MODE) $mode
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

set failures 0
set session "${mode}_$corner"

# Endpoints that the constraints leave unconstrained, listed for the hand-off read-back, which
# must find no others
with_output_to_variable unconstrained_report {
    check_setup -verbose -unconstrained_endpoints
}
set unconstrained 0
foreach line [split $unconstrained_report "\n"] {
    set name [string trim $line]
    if {$name eq "" || [string match Warning:* $name]} continue
    puts "UNCONSTRAINED $session $name"
    incr unconstrained
}
puts "FIGURE flat_unconstrained_$session $unconstrained"

if {"slack" in $checks} {
    source [file dirname [info script]]/flat_slack.tcl
}
if {"budgets" in $checks} {
    source [file dirname [info script]]/flat_budgets.tcl
}
if {"clocks" in $checks} {
    source [file dirname [info script]]/clock_arrival.tcl
}

if {$failures} {
    puts "FLAT $session FAIL ($failures misses)"
    exit 1
}
puts "FLAT $session PASS"
exit 0
