# ============================================================================
# place.tcl
# Top-level placement, scan stitching and repair
# ============================================================================

load_stage 3_pdn
read_flow_constraints
set_wire_parasitics
set_routing_layers -signal $min_routing_layer-$max_routing_layer \
    -clock $min_clock_routing_layer-$max_routing_layer
set_dont_use [get_lib_cells $resizer_dont_use]

# ----------------------------------------------------------------------------
# Global placement
# ----------------------------------------------------------------------------
global_placement -density 0.75

# ----------------------------------------------------------------------------
# Scan enable and chains
# ----------------------------------------------------------------------------
join_scan_enable
# The partitions hold chains 0 to 31. The spine's clk_core flops form chains
# 32 to 35 and its clk_reg flops chain 36.
set core_inputs  {}
set core_outputs {}
for {set chain 32} {$chain < 36} {incr chain} {
    lappend core_inputs  "scan_in\[$chain\]"
    lappend core_outputs "scan_out\[$chain\]"
}
stitch_scan_chains [list \
    [list clk_core $core_inputs $core_outputs] \
    [list clk_reg {scan_in[36]} {scan_out[36]}]] $asynchronous_ports

# A buffer at every port, so that no port meets a partition pin or a register
# directly (signoff's port_buffers found 36 such ports on the first routed
# top: the resets, the scan outputs).
buffer_ports

# ----------------------------------------------------------------------------
# Repair and legalisation
# ----------------------------------------------------------------------------
# Nets of more than 100 loads get a tree of BUFx4 clusters of 24 first.
build_fanout_trees 100 24 BUFx4_ASAP7_75t_L
estimate_parasitics -placement
repair_design
detailed_placement
estimate_parasitics -placement
report_stage place_design

# Timing repair is bounded, because paths that miss by a large margin are
# for the RTL to fix and the resizer spends hours on them.
repair_timing -setup -setup_margin 0 -max_iterations 200
detailed_placement
optimize_mirroring
check_placement -verbose
check_macros

# ----------------------------------------------------------------------------
# Checks and reports
# ----------------------------------------------------------------------------
estimate_parasitics -placement
check_constrained place
report_stage place
save_stage 4_place
