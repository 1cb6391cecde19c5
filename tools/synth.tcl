# Synthesis of one level, set up by tools.mk through the environment (see README.rst)

proc setting {name {default ""}} {
    if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
    if {$default eq ""} { error "synth.tcl: $name is not set" }
    return $default
}

set top [setting TOP]
set file_list [setting FILES]
set sdc [setting SDC]
set out [setting OUT]
set blackboxes [setting BLACKBOXES none]
set macro_libs [setting MACRO_LIBS none]
set flavours [setting SYNTH_VT "RVT LVT"]
file mkdir $out

set_thread_count 4

# Slow corner libraries
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set libs {}
lappend libs $lib_dir/asap7sc7p5t_SEQ_[lindex $flavours 0]_SS_nldm_220123.lib
foreach flavour $flavours {
    lappend libs $lib_dir/asap7sc7p5t_INVBUF_${flavour}_SS_nldm_220122.lib.gz
    lappend libs $lib_dir/asap7sc7p5t_SIMPLE_${flavour}_SS_nldm_211120.lib.gz
    lappend libs $lib_dir/asap7sc7p5t_AO_${flavour}_SS_nldm_211120.lib.gz
    lappend libs $lib_dir/asap7sc7p5t_OA_${flavour}_SS_nldm_211120.lib.gz
}
read_liberty {*}$libs
if {$macro_libs ne "none"} {
    read_liberty {*}$macro_libs
}

# Cells kept out of the netlist
# Only DFFHQNx1 to x3 have scan twins (SDFHx1 to x3), so every other flop, latch and scan cell is barred.
# DFFASRHQN stays free for the few registers that the RTL clears asynchronously (the reset synchronizers
# and the PLL's controls), which are kept off the scan chains anyway.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQ* DHL* DLL* SDF* ICG*DC_* ICGx1_* ICGx2_* ICGx3_* ICGx5_*}
set primary [string map {VT ""} [lindex $flavours 0]]
set_tie_cells -high [list TIEHIx1_ASAP7_75t_$primary H] -low [list TIELOx1_ASAP7_75t_$primary L]

# Registers as written
# Until the outline is frozen every register keeps its name and value, so that sign-off pairs them with the RTL.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# Sources
set files {}
set channel [open $file_list]
foreach line [split [read $channel] "\n"] {
    set line [string trim [regsub {#.*$} $line ""]]
    if {$line ne ""} { lappend files $line }
}
close $channel
set options [list -top $top]
if {$blackboxes ne "none"} {
    foreach box $blackboxes { lappend options -blackbox $box }
}
read_rtl {*}$options {*}$files

# Modules whose cells the constraints find by instance path (the top's clock muxes)
set kept [setting KEEP_MODULES none]
if {$kept ne "none"} {
    set_keep_hierarchy {*}$kept
}
if {[info exists ::env(RESETS)] && $::env(RESETS) ne ""} {
    set_reset_inputs $::env(RESETS)
}

if {![info exists ::env(SIGNOFF_MODE)]} { set ::env(SIGNOFF_MODE) func }
read_sdc -read_dir /opt/signoff $sdc

# Clock gates
# Enables of four bits or more become gates of the kit (ICGx4), each driving at most one leaf cluster
# of 24 registers, so that layout needs no tree behind a gate. The gate's clock pin draws about
# what two to three flop clock pins draw in a cycle, so smaller sets keep their multiplexers.
# Synthesis ties the test enable low; the layout's scan stage drives it from scan_en.
set_clock_gating -cells ICGx4_ASAP7_75t_$primary -min_bits [setting GATE_MIN_BITS 4] \
    -max_bits [setting GATE_MAX_BITS 24]

synthesize -stages $out/stages
write_hints $out/hints

if {$kept ne "none"} {
    write_netlist -flat -paths $out/synth.v
} else {
    write_netlist $out/synth.v
}
report_results > $out/synth_results.txt
report_cell_usage > $out/synth_cells.txt
report_checks -path_count 20 > $out/synth_paths.txt
write_register_record -flat $out/register_record.tsv
