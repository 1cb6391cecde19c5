# Both levels linked flat with extracted parasitics, one mode and one corner a session

set platform $::env(PLATFORM_DIR)
set top_dir $::env(TOP_DIR)
set pg_dir $::env(PG_DIR)
set mode $::env(CHECK_MODE)
set corner $::env(CHECK_CORNER)
set checks $::env(CHECKS)
set copies {u_pg0 u_pg1 u_pg2 u_pg3}

set spef $::env(FLAT_SPEF)
foreach file [list $pg_dir/7_final.v $top_dir/7_final.v $spef $::env(SDC_FILE)] {
    if {![file readable $file]} {
        puts "FLAT ERROR: $file is missing"
        exit 2
    }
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
# not to a black box. Fill, decap and tap cells have no timing view and stay black boxes.
read_verilog $pg_dir/7_final.v
read_verilog $top_dir/7_final.v
link_design louvar_sch

# Each copy must hold the partition's cells, not a black box.
foreach copy $copies {
    set inside [llength [get_cells -quiet $copy/*]]
    if {![string match louvar_pg* [get_property [get_cells $copy] ref_name]] || $inside < 1000} {
        puts "FLAT ERROR: $copy holds $inside cells, not the partition netlist"
        exit 2
    }
}

# One SPEF of the plane, in which each net that crosses a copy's boundary is one network from
# its driver to its loads.
read_spef $spef

# Constraints of the mode, behind the built tree
set ::env(SIGNOFF_MODE) $mode
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]


set failures 0
set session "${mode}_$corner"

# Drivers without parasitics
# A driver whose net reaches no load (an unused carry output, a spare tie cell) has no wire in
# either level's extraction, so it is counted apart.
with_output_to_variable annotation {
    report_parasitic_annotation -report_unannotated
}
set unannotated {}
set partial {}
set unloaded 0
set list ""
foreach line [split $annotation "\n"] {
    if {[regexp {^Found \d+ unannotated drivers} $line]} {
        set list unannotated
    } elseif {[regexp {^Found \d+ partially unannotated drivers} $line]} {
        set list partial
    } elseif {$list eq "unannotated" && [regexp {^ (\S+)$} $line -> name]} {
        set net [get_nets -quiet -of_objects [get_pins $name]]
        if {![llength $net] || ![llength [sta::net_load_pins $net]]} {
            incr unloaded
        } else {
            lappend unannotated $name
        }
    } elseif {$list eq "partial" && [regexp {^ (\S+)$} $line -> name]} {
        lappend partial $name
    }
}
if {$list ne "partial"} {
    puts "FLAT ERROR: no parasitic annotation report in $session"
    exit 2
}
puts "FIGURE flat_unannotated_$session [llength $unannotated]"
puts "FIGURE flat_partially_annotated_$session [llength $partial]"
puts "note: $unloaded drivers reach no load and have no parasitics"
if {[llength $unannotated]} {
    puts "FAIL [llength $unannotated] drivers without parasitics in $session, such as [lrange $unannotated 0 4]"
    incr failures
}
if {[llength $partial]} {
    puts "FAIL [llength $partial] drivers with loads outside their parasitics in $session, such as [lrange $partial 0 4]"
    incr failures
}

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
# Shift with clock gates
# The constraints hold scan_en at 1, and a clock gate whose test enable is a constant 1 passes
# no edge in this timer, so every register behind a gate would go untimed (and is listed above,
# as the constraints leave it). For the slack below the constant moves from the port to the
# scan flops' enables, and the gates' test enables are left free.
if {$mode eq "shift"} {
    set gate_enables [get_pins -quiet -of_objects [get_cells -quiet -hierarchical -filter "ref_name =~ ICG*"] \
        -filter "lib_pin_name == SE"]
    if {[llength $gate_enables]} {
        unset_case_analysis [get_ports scan_en]
        set_case_analysis 1 [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ SDFH*"] \
            -filter "lib_pin_name == SE"]
        puts "note: scan_en held at the scan flops, [llength $gate_enables] gate test enables left free"
    }
}

source [file dirname [info script]]/sram_derate.tcl
if {"gates" in $checks} {
    source [file dirname [info script]]/gate_checks.tcl
}
if {"lock" in $checks} {
    source [file dirname [info script]]/lock_bound.tcl
}
if {"slack" in $checks} {
    source [file dirname [info script]]/flat_slack.tcl
}
if {"budgets" in $checks} {
    source [file dirname [info script]]/flat_budgets.tcl
}
if {"drop_read" in $checks} {
    source [file dirname [info script]]/drop_read.tcl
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
