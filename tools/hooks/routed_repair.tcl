# The router's routed repair: resizes and buffers on extracted wires, routes the changed nets
# again, extracts again and undoes a round that loses.
# Hold repair takes the stage's hold options (hold_options.tcl): only the ends that miss the
# margin are padded. Without them it padded ends that met it as well (top-23: 6,739 delay cells
# for 4 ends under the margin).
repair_routed_timing -rounds 4 -setup_margin $::eco_setup_margin -hold_margin $::eco_hold_margin \
    -hold_args $::hold_options \
    -extract_args [list -ext_model_file $::platform/rcx_patterns.rules] \
    -route_args [list -bottom_routing_layer M2 -top_routing_layer $::route_top_layer -verbose 0]
set ::routed_repair_done 1
