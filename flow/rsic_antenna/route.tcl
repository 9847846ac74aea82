# ============================================================================
# route.tcl
# Antenna partition detailed route and fill
# ============================================================================

source $flow_root/flow/lib/route.tcl
source $flow_root/flow/lib/detail.tcl

load_routed_stage 6_grt

# Fill and decaps go in ahead of detailed routing, so that the router sees
# their metal; placed after it they can break spacing to the wires.
place_fill
global_connect
check_placement -verbose
set violations [route_in_detail route]
check_antennas -report_file $report_dir/route.antenna.txt
save_stage 7_route
if {$violations > 0} {
    puts "WARNING: detailed route left $violations violations, see $report_dir/route.drc.rpt"
}
