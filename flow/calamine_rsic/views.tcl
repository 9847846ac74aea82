# ============================================================================
# views.tcl
# The top's hand-off LEF abstract and one-corner Liberty view
# ============================================================================
# Run once for each corner, each in a session of its own (make views): with
# several corners loaded, a fast view takes the slow corner's clock-to-output
# and hides hold misses in the level above.

set flow_lib $flow_root/flow/lib
set corner $::env(CORNER)
set out_dir $build_dir/views
file mkdir $out_dir

load_stage final $corner

# The view is written without the SDC's driving cell, which would otherwise
# be counted into every arc, and without derates, which the level above
# applies itself. scan_en is left free so that its arcs are in the view.
set ::clock_tree_built 1
rename set_driving_cell kept_set_driving_cell
proc set_driving_cell {args} {}
read_checked_sdc $flow_root/$sdc_func
rename set_driving_cell {}
rename kept_set_driving_cell set_driving_cell
unset_case_analysis [get_ports scan_en]
unset_timing_derate
set_clock_latency -source 0 [all_clocks]
set_propagated_clock [all_clocks]
read_spef $build_dir/final.spef

write_timing_model -library_name ${design}_$corner -cell_name $design $out_dir/${design}_$corner.lib
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $out_dir/$design.lef
}
puts "views: $design $corner written"
