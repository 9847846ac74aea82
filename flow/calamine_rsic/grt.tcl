# ============================================================================
# grt.tcl
# Top-level global route and repair
# ============================================================================

source $flow_root/flow/lib/route.tcl

# Margins over the global route's estimate. The first routed top, repaired
# at global route without them, left 227 pins over the 320 ps slew limit at
# SS once extracted (worst 412 ps, on the spine's long nets through the
# channels) and missed hold by 0.9 ps at FF (Run record: top routing); the
# partition's extraction moved hold by up to 12 ps against its estimate.
# The second, at a slew margin of 20%, left three pins of a 102 um scan
# flop net at 321 to 327 ps.
set hold_margin  15
set setup_margin 10
set slew_margin  25
set cap_margin   10

load_routed_stage 5_clock
route_globally grt 0.25
estimate_parasitics -global_routing
report_stage grt_unrepaired

# As repair_at_global_route, with the margins above.
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
global_route -start_incremental
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
repair_timing -setup -setup_margin $setup_margin -max_iterations 200 -skip_gate_cloning
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 8
global_route -start_incremental
detailed_placement
global_route -end_incremental

# Slew and capacitance again, on the routes that the timing repair moved
estimate_parasitics -global_routing
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
global_route -start_incremental
detailed_placement
global_route -end_incremental
global_connect

estimate_parasitics -global_routing
check_placement -verbose
check_constrained grt
tee -file $report_dir/grt.hold.txt -quiet {report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -digits 1}
report_stage grt
save_stage 6_grt
