# ============================================================================
# clock.tcl
# Top-level clock trees
# ============================================================================

source $flow_root/flow/lib/clocking.tcl
set hold_margin 10

load_stage 4_place {slow fast}
read_flow_constraints
set_wire_parasitics
set_wire_rc -clock -layer M5
set_routing_layers -signal $min_routing_layer-$max_routing_layer \
    -clock $min_clock_routing_layer-$max_routing_layer
set_dont_use [get_lib_cells $resizer_dont_use]

# ----------------------------------------------------------------------------
# Trees
# ----------------------------------------------------------------------------
# clk_core reaches the spine registers and the four partition clock pins.
# The partitions' views carry their internal insertion (the clock-tree path
# of their Liberty view), which the tree builder balances against the spine
# registers, so the partition pins are reached that much earlier.
# clk_reg gets a small tree of its own.
clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_L \
    -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
    -sink_clustering_enable
set_propagated_clock [all_clocks]
estimate_parasitics -placement
write_db $build_dir/5_clock_tree.odb
tee -file $report_dir/clock_tree.path.txt -quiet {report_checks -path_delay max -format full_clock_expanded -fields {slew capacitance fanout} -digits 1}

proc partition_clock_pins {} {
    global partition
    set pins {}
    foreach inst [macro_instances] {
        if {[[$inst getMaster] getName] eq $partition} {
            lappend pins [$inst getName]/clk
        }
    }
    return $pins
}
report_clock_arrivals $report_dir/clock.arrivals_tree.txt $clock_name \
    [list "partition clock pins" [partition_clock_pins]]

# ----------------------------------------------------------------------------
# Repair after the tree
# ----------------------------------------------------------------------------
set ::clock_tree_built 1
read_flow_constraints
estimate_parasitics -placement
report_stage clock_tree
repair_timing -setup -setup_margin 0 -max_iterations 300
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 8
detailed_placement
global_connect
check_placement -verbose

estimate_parasitics -placement
report_clock_arrivals $report_dir/clock.arrivals.txt $clock_name \
    [list "partition clock pins" [partition_clock_pins]]
tee -file $report_dir/clock.checks.txt -quiet {report_check_types -max_slew -max_capacitance -max_fanout -violators}
tee -file $report_dir/clock.hold.txt -quiet {report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -digits 1}
report_stage clock
save_stage 5_clock
