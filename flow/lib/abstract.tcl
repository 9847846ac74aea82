# ============================================================================
# abstract.tcl
# Partition LEF and one-corner Liberty view
# ============================================================================

set flow_lib [file dirname [file normalize [info script]]]
set ::env(THREADS) [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 8}]
source $flow_lib/common.tcl

set corner $::env(CORNER)
set out_dir $build_dir/abstract
file mkdir $out_dir

# The view is taken from the routed partition with its extracted parasitics
# and its built tree, so the clock pin carries the tree's insertion.
set source_stage [expr {[info exists ::env(ABSTRACT_SOURCE)] ? $::env(ABSTRACT_SOURCE) : "final"}]
load_stage $source_stage $corner

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------
# The view is written without the SDC's driving cell, which would otherwise
# be counted into every arc, and without derates, which the top applies
# itself. scan_en is left free so that its arcs are in the view.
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

if {$source_stage eq "final"} {
    read_spef $build_dir/final.spef
} else {
    set_wire_parasitics
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
}

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------
write_timing_model -library_name ${design}_$corner -cell_name $design $out_dir/${design}_$corner.lib
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $out_dir/$design.lef
}
