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
# Repeater names
# ----------------------------------------------------------------------------
# The clock stage names a clock repeater after its register and leaves the
# escape backslashes of the register's brackets in the name, which the SPEF
# reader refuses (STA-1670 on 7_route.spef). Those repeaters and their nets
# are renamed, and the routed database is extracted again in this session.
set renamed 0
foreach object [concat [[ord::get_db_block] getInsts] [[ord::get_db_block] getNets]] {
    set name [$object getName]
    if {[string match *_clock_repeater* $name] && [string first "\\" $name] >= 0} {
        $object rename [string map [list "\\" ""] $name]
        incr renamed
    }
}
puts "eco: $renamed clock repeaters and nets renamed"
extract_and_write 8_eco_input
foreach corner {slow fast} {
    read_spef -corner $corner $build_dir/8_eco_input.spef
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
