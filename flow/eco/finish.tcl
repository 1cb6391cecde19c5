# Functional ECO: fill, final views and extraction of the top

source $::env(FLOW_DIR)/eco/setup.tcl

read_stage 5_repair

filler_placement $fill_cells
global_connect
check_placement
check_supplies
check_clock_gates $base_dir/clock_gates.txt

# The database and DEF are written before extraction, which would drop the router's patches.
write_db $block_dir/7_final.odb
write_def $block_dir/7_final.def
write_verilog $block_dir/7_final.v
write_sdc $block_dir/7_final.sdc

extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $block_dir/7_final.spef
foreach corner $corners {
    write_spef $block_dir/7_final_$corner.spef
}

foreach corner $corners {
    read_spef -corner $corner $block_dir/7_final.spef
}
drt::check_drc -output_file $block_dir/reports/7_drc.rpt
report_clock_latency -digits 1
report_clock_skew -digits 1
report_stage 7_final
