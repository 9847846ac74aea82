# ============================================================================
# eco.tcl
# Top level: last repairs on the routed database
# ============================================================================

# The first routed top left 227 pins over the 320 ps slew limit at SS with
# extracted parasitics, mostly on the long nets of the spine through the
# channels, and missed hold by 0.9 ps at FF from scan_in[29] into a partition
# (Run record: top routing). This stage repairs them on the routed database
# with the extraction of that database (7_route.spef), and routes again only
# the nets whose pins changed: fill out, incremental global route around the
# edits, fill back, detailed route. Registers that the tree builder hangs on a
# branch net go to the nearest leaf, as in the partition.

source $flow_root/flow/lib/route.tcl
source $flow_root/flow/lib/detail.tcl
source $flow_root/flow/lib/eco.tcl

# The same hold margin as at global route.
set hold_margin 10
set setup_margin 5

load_routed_stage 7_route
foreach corner {slow fast} {
    read_spef -corner $corner $build_dir/7_route.spef
}
set file $report_dir/eco.before.txt
file delete $file
tee -file $file -append -quiet {report_worst_slack -max -digits 1}
tee -file $file -append -quiet {report_worst_slack -min -digits 1}
tee -file $file -append -quiet {report_check_types -max_slew -violators}

eco_record_pins
remove_fillers
global_route -start_incremental

# Registers on a branch net go to the nearest leaf buffer of that branch.
eco_move_branch_registers $report_dir/eco.clock_moves.txt

repair_design -slew_margin 5
repair_timing -setup -setup_margin $setup_margin -max_iterations 100 -skip_gate_cloning
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 2
eco_lock_cells
detailed_placement
eco_unlock_cells
eco_destroy_changed_wires $report_dir/eco.rerouted.txt
global_route -end_incremental

place_fill
global_connect
check_placement -verbose
set violations [route_in_detail eco]
check_antennas -report_file $report_dir/eco.antenna.txt
set file $report_dir/eco.after.txt
file delete $file
tee -file $file -append -quiet {report_worst_slack -max -digits 1}
tee -file $file -append -quiet {report_worst_slack -min -digits 1}
tee -file $file -append -quiet {report_check_types -max_slew -violators}
save_stage 8_eco
if {$violations > 0} {
    puts "WARNING: the ECO's detailed route left $violations violations, see $report_dir/eco.drc.rpt"
}
