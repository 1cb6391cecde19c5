# Abstract of a level: LEF and one corner's Liberty, from the latest stage

source $::env(FLOW_DIR)/common/setup.tcl

set corner [string toupper $::env(ABSTRACT_CORNER)]
set out $block_dir/abstract
file mkdir $out

set stage [file rootname [file tail $::env(ABSTRACT_FROM)]]
read_stage $stage
if {[file exists $block_dir/$stage.spef]} {
    read_spef $block_dir/$stage.spef
} elseif {[lsearch -exact {1_floorplan 2_pdn 3_scan} $stage] < 0} {
    estimate_parasitics -placement
}

# Views
# Every corner is written in a session of its own, so that no view takes another corner's
# clock-to-output delay.
write_timing_model -corner $corner -library_name ${design}_[string tolower $corner] \
    $out/${design}_[string tolower $corner].lib
if {$corner eq "SS"} {
    write_abstract_lef -bloat_occupied_layers $out/$design.lef
}
