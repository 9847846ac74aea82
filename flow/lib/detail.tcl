# ============================================================================
# detail.tcl
# Fill and detailed routing
# ============================================================================

# Fill cells of every flavour, decaps first, as the kit's flow lists them:
# the filler beside a cell must carry that cell's threshold implant.
proc kit_fill_cells {} {
    set cells {}
    foreach tag $::kit_flavours {
        foreach name {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
            lappend cells [format %s_ASAP7_75t_%s $name $tag]
        }
    }
    return $cells
}

# The one-site fillers are among the don't-use cells (*xp*) that keep thin
# cells out of repair, but fill needs them for one-site gaps.
proc place_fill {} {
    set cells [kit_fill_cells]
    unset_dont_use [get_lib_cells $cells]
    filler_placement $cells
}

# Detailed route within the layers that set_routing_layers gave; returns the
# router's count of violations.
proc route_in_detail {stage} {
    global report_dir
    detailed_route -output_drc $report_dir/$stage.drc.rpt -droute_end_iter 64 -verbose 1
    set count [detailed_route_num_drvs]
    puts "detailed route: $count violations"
    return $count
}
