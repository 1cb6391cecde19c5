# Port group finish: fill, extraction, final timing and the routed views

source $::env(FLOW_DIR)/common/setup.tcl
source $::env(FLOW_DIR)/common/pdn_shapes.tcl
source $::env(FLOW_DIR)/common/checks.tcl
source $::env(FLOW_DIR)/common/port_skew.tcl
source $::env(FLOW_DIR)/pg/settings.tcl

read_stage 6_route
remove_pad_keepouts M3

filler_placement $fill_cells
global_connect
check_placement
check_supplies

# Final views
# The database and DEF are written before extraction, which would drop the router's patches.
write_db $block_dir/7_final.odb
write_def $block_dir/7_final.def
write_verilog $block_dir/7_final.v
write_sdc $block_dir/7_final.sdc

extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $block_dir/7_final.spef

# The kit has one set of extraction rules, which the extractor takes as one process corner, so
# each timing corner's SPEF is written from the same extraction.
foreach corner $corners {
    write_spef $block_dir/7_final_$corner.spef
}

read_spef $block_dir/7_final.spef
drt::check_drc -output_file $block_dir/reports/7_drc.rpt
report_clock_latency -digits 1
report_clock_skew -digits 1
set ::clock_tree_built 1
set port_skew [report_port_skew $interfaces $block_dir/reports/7_port_skew.txt]
puts [format "finish: port registers within %.1f ps of their interface's mean" $port_skew]
report_stage 7_final
