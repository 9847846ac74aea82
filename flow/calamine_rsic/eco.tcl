# ============================================================================
# eco.tcl
# Top level: last repairs on the routed database
# ============================================================================

source $flow_root/flow/lib/route.tcl
source $flow_root/flow/lib/detail.tcl
source $flow_root/flow/lib/eco.tcl

# Margins
set hold_margin  10
set setup_margin 5
set hold_guard   5
set setup_guard  20

load_routed_stage 7_route

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------
# The routed database is timed on the extraction of its own stage, as at the
# partition. An extraction in this session would drop the router's patch
# wires from the database that this stage writes: the first ECO of the
# rebuilt top renamed two clock repeaters and extracted again here, and its
# final database read 12,746 Min_Area markers on M2 and 6,503 Corner_Spacing
# markers in signoff's routing check (Run record: top rebuild at the 54%
# outline, section 8). The clock stage now names its repeaters without
# escape backslashes, which the SPEF reader refused; a name that still has
# one stops the stage here.
foreach object [concat [[ord::get_db_block] getInsts] [[ord::get_db_block] getNets]] {
    if {[string first "\\" [$object getName]] >= 0 && [string match *_clock_repeater* [$object getName]]} {
        error "clock repeater [$object getName] has an escape backslash in its name"
    }
}
foreach corner {slow fast} {
    read_spef -corner $corner $build_dir/7_route.spef
}
eco_report $report_dir/eco.before.txt
eco_record_pins

# ----------------------------------------------------------------------------
# Repairs that keep every wire
# ----------------------------------------------------------------------------
# Flavour swaps change no outline or pin, so the extraction of 7_route still
# holds and the signed figures are those that the repair aimed at. An ECO
# that added cells had to route the whole top again (61 minutes; an
# incremental detailed route stopped with DRT-1231 on a pin that the ECO had
# not touched), and gave away 7 ps of the hold margin that it repaired to.
set file $report_dir/eco.swaps.txt
file delete $file
eco_slew_by_flavour $hold_guard $file
eco_setup_by_flavour $setup_margin $hold_guard 6 $file
eco_hold_by_flavour $hold_margin $setup_guard 8 $file
global_connect
eco_report $report_dir/eco.swapped.txt
set branch_registers [eco_move_branch_registers $report_dir/eco.clock_moves.txt 0]

# ----------------------------------------------------------------------------
# Repairs that add cells, and a detailed route of the whole top
# ----------------------------------------------------------------------------
# Only when the swaps leave a miss. Registers on a branch net go to the
# nearest leaf buffer of that branch first.
if {[eco_closed] && $branch_registers == 0} {
    puts "eco: closed by flavour swaps, every wire kept"
} else {
    puts "eco: swaps left a miss, so cells are added and the top routed again"
    remove_fillers
    global_route -start_incremental
    eco_move_branch_registers $report_dir/eco.clock_moves.txt
    # The full reroute moves other nets' slews as well: after a repair at a
    # 5% margin, three pins that had passed came out at 323 to 331 ps.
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
    if {$violations > 0} {
        puts "WARNING: the ECO's detailed route left $violations violations, see $report_dir/eco.drc.rpt"
    }
}

eco_report $report_dir/eco.after.txt
save_stage 8_eco
