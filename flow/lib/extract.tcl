# ============================================================================
# extract.tcl
# Extraction of one routed stage to <stage>.spef, for the ECO that follows it
# ============================================================================

set flow_lib [file dirname [file normalize [info script]]]
source $flow_lib/common.tcl
source $flow_lib/route.tcl

set stage $::env(ROUTED)
load_routed_stage $stage
extract_and_write $stage
