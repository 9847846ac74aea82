# ============================================================================
# route.tcl
# Global and detailed routing, fill and the final views of one level
# ============================================================================

# Fill cells of the first flavour, decaps first, as the kit's flow lists them.
proc kit_fill_cells {} {
    set tag [lindex $::kit_flavours 0]
    return [lmap name {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
        format %s_ASAP7_75t_%s $name $tag
    }]
}

# The session state that every stage after the tree starts from: the tree's
# own latencies, and port budgets counted from the mean register arrival.
proc load_routed_stage {name} {
    global min_routing_layer max_routing_layer min_clock_routing_layer resizer_dont_use
    load_stage $name {slow fast}
    set ::clock_tree_built 1
    read_flow_constraints
    set_propagated_clock [all_clocks]
    set_wire_parasitics
    set_routing_layers -signal $min_routing_layer-$max_routing_layer \
        -clock $min_clock_routing_layer-$max_routing_layer
    set_dont_use [get_lib_cells $resizer_dont_use]
}

# Global route with the congestion report, stopping on overflow.
proc route_globally {stage adjustment} {
    global report_dir min_routing_layer max_routing_layer
    set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $adjustment
    pin_access
    global_route -congestion_iterations 50 -verbose \
        -congestion_report_file $report_dir/$stage.congestion.rpt
}

# Repair at global route: setup first within a bound, then hold at the fast
# corner, each followed by legalisation and an incremental global route.
proc repair_at_global_route {hold_margin} {
    estimate_parasitics -global_routing
    repair_design
    global_route -start_incremental
    detailed_placement
    global_route -end_incremental
    estimate_parasitics -global_routing
    repair_timing -setup -setup_margin 0 -max_iterations 200
    repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 8
    global_route -start_incremental
    detailed_placement
    global_route -end_incremental
    global_connect
}

proc route_in_detail {stage} {
    global report_dir min_routing_layer max_routing_layer
    detailed_route -output_drc $report_dir/$stage.drc.rpt \
        -bottom_routing_layer $min_routing_layer -top_routing_layer $max_routing_layer \
        -droute_end_iter 64 -verbose 1
    set count [detailed_route_num_drvs]
    puts "detailed route: $count violations"
    return $count
}

# Extraction at the rules' one corner; each timing corner reads the same
# SPEF, which is what the hand-off gives.
proc extract_and_write {name} {
    global build_dir kit_dir
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
    write_spef $build_dir/$name.spef
}
