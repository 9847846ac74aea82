# ============================================================================
# eco.tcl
# Antenna partition: last repairs on the routed database
# ============================================================================

# The routed partition missed setup by 3.2 ps at SS and hold by 2.0 ps at FF
# with extracted parasitics, left 52 pins over the 320 ps slew limit, and one
# register clock pin at 71.8 ps against the 60 ps clock slew limit at TT
# (Run record: partition routing). The tree builder had hung that register
# (stat_max_pass_q[11]) on a branch net that drives ten leaf buffers, 54 um
# from the branch's driver. This stage repairs all of it on the routed
# database with that database's extraction (7_route.spef): fill out,
# incremental global route around the edits, fill back, then a detailed
# route of the whole partition from the guides. A detailed route that kept
# the wires of the untouched nets stopped after 45 minutes with DRT-1231 (a
# pin without an access point) on a net that the ECO had not touched.

source $flow_root/flow/lib/route.tcl
source $flow_root/flow/lib/detail.tcl
source $flow_root/flow/lib/eco.tcl

# The same margin as at global route: flat timing reads hold inside a
# partition some ps worse than the partition alone.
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
eco_destroy_all_wires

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
