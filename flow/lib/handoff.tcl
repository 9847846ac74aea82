# ============================================================================
# handoff.tcl
# Hand-off constraints and LVS netlist of one level
# ============================================================================

set flow_lib [file dirname [file normalize [info script]]]
source $flow_lib/common.tcl

set mode    $::env(MODE)
set out_dir [file normalize $::env(OUT_DIR)]
file mkdir $out_dir/logs
# The SDC reader's log goes with the hand-off, not into the level's reports.
set report_dir $out_dir/logs

load_stage final {slow fast}

# The parasitics come before the constraints, because the SDC places the port
# budgets at the register nearest the mean clock arrival of the routed tree.
foreach corner {slow fast} {
    read_spef -corner $corner $build_dir/final.spef
}

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------
# The written file holds the reference pins and the propagated clocks that
# the mode's SDC found, so it reads without the sign-off helpers.
set ::clock_tree_built 1
read_checked_sdc $flow_root/[set sdc_$mode]
write_sdc -no_timestamp $out_dir/$design.$mode.sdc

# ----------------------------------------------------------------------------
# LVS netlist
# ----------------------------------------------------------------------------
# Every instance stays in, taps, fill and decaps too, with its supply pins.
if {$mode eq "func"} {
    write_verilog -include_pwr_gnd $out_dir/$design.lvs.v
}
puts "handoff: $design $mode written"
