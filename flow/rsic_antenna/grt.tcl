# ============================================================================
# grt.tcl
# Antenna partition global route and repair
# ============================================================================

source $flow_root/flow/lib/route.tcl

# Margins over the global route's estimate. The partition repaired here
# without them left 52 pins over the 320 ps slew limit at SS once extracted
# (worst 352 ps), setup at -3.2 ps and hold at -2.0 ps at FF (Run record:
# partition routing), which took an ECO with a second detailed route of the
# whole partition. Slew, capacitance and setup take the top's margins. Hold
# stays at 10 ps: at 15 ps, 3,108 endpoints were under the margin and the
# repair on global-route parasitics ran for over 25 minutes, adding area that
# the outline does not allow for. The ECO repairs hold on the routed
# extraction by flavour swaps.
set hold_margin  10
set setup_margin 10
set slew_margin  25
set cap_margin   10

load_routed_stage 5_clock
route_globally grt 0.25
estimate_parasitics -global_routing
report_stage grt_unrepaired

repair_design -slew_margin $slew_margin -cap_margin $cap_margin
global_route -start_incremental
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
repair_timing -setup -setup_margin $setup_margin -max_iterations 200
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
