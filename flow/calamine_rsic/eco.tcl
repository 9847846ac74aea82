# ============================================================================
# eco.tcl
# Top level: last repairs on the routed database
# ============================================================================

# Last slew, setup and hold repairs on the routed top, timed with the
# extraction of that database (7_route.spef). An incremental detailed route
# that kept the untouched nets' wires stopped after 12 minutes with DRT-1231
# (a pin without an access point) on a net that the ECO had not touched, as
# in the partition, so every wire is destroyed and routed again from the
# incremental global route's guides.

source $flow_root/flow/lib/route.tcl
source $flow_root/flow/lib/detail.tcl
source $flow_root/flow/lib/eco.tcl

# Margins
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

# The full reroute moves other nets' slews as well: after a repair at a 5%
# margin, three pins that had passed came out at 323 to 331 ps. The margin is
# therefore 15%, to cover that spread.
repair_design -slew_margin 15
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
