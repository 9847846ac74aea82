# ============================================================================
# eco.tcl
# Antenna partition: last repairs on the routed database
# ============================================================================

# The routed partition missed setup by 3.2 ps at SS and hold by 2.0 ps at FF
# with extracted parasitics, and left 52 pins over the 320 ps slew limit
# (Run record: partition routing). This stage repairs them on the routed
# database with its own extraction, and routes only the nets that changed:
# fill out, incremental global route around the edits, fill back, detailed
# route.

source $flow_root/flow/lib/route.tcl
source $flow_root/flow/lib/detail.tcl
set hold_margin 4

load_routed_stage 7_route
foreach corner {slow fast} {
    read_spef -corner $corner $build_dir/final.spef
}
tee -file $report_dir/eco.before.txt -quiet {report_worst_slack -max -digits 1}
tee -file $report_dir/eco.before.txt -append -quiet {report_worst_slack -min -digits 1}

remove_fillers
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin 2 -max_iterations 100 -skip_gate_cloning
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 1
detailed_placement
global_route -end_incremental

place_fill
global_connect
check_placement -verbose
set violations [route_in_detail eco]
check_antennas -report_file $report_dir/eco.antenna.txt
save_stage 8_eco
if {$violations > 0} {
    puts "WARNING: the ECO's detailed route left $violations violations, see $report_dir/eco.drc.rpt"
}
