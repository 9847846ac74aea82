# ============================================================================
# grt.tcl
# Top-level global route and repair
# ============================================================================

source $flow_root/flow/lib/route.tcl
set hold_margin 10

load_routed_stage 5_clock
route_globally grt 0.25
estimate_parasitics -global_routing
report_stage grt_unrepaired
repair_at_global_route $hold_margin

estimate_parasitics -global_routing
check_placement -verbose
check_constrained grt
tee -file $report_dir/grt.hold.txt -quiet {report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -digits 1}
report_stage grt
save_stage 6_grt
