# ============================================================================
# floorplan.tcl
# Antenna partition outline, SRAM row, pins and taps
# ============================================================================

read_views slow
read_verilog $build_dir/1_synth.v
link_design $design
read_flow_constraints

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------
# The height holds the SRAM row and its halo with the core inset by four rows.
# It is 95.04 um, a multiple of 8.64 um, the common multiple of the row
# (0.27) and of the M4 and M6 pitches (0.048, 0.064), so that the copies
# stacked at the top keep their pins on track and the top's rows whole.
#
# The width gives the target utilization as the project measures it
# (scripts/check_targets.tcl): standard-cell area of the routed partition,
# taps included, over the core area less the four SRAMs. The routed area is
# the synthesized area times the growth from scan, tree and repair, set in
# setup.tcl from a routed run. The width is rounded up to 1.728 um, the
# common multiple of the site (0.054) and the vertical track pitches (0.036,
# 0.048, 0.064), so that the mirrored copies at the top stay on track, and is
# never below the first estimate of 190.08 um.
set die_height  95.04
set core_margin 1.08
set grid_x      1.728

set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set cell_area 0.0
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
        set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    }
}
set sram_master  [[ord::get_db] findMaster $kit_sram]
set sram_width   [expr {[$sram_master getWidth] / double($dbu)}]
set sram_area    [expr {4.0 * [$sram_master getWidth] * [$sram_master getHeight] / $dbu / $dbu}]
set sram_row     [expr {4 * $sram_width + 3 * $sram_gap + $sram_halo_x}]
set core_height  [expr {$die_height - 2 * $core_margin}]
set core_width   [expr {($cell_area * $cell_growth / $utilization_target + $sram_area) / $core_height}]
set die_width    [expr {$grid_x * ceil(($core_width + 2 * $core_margin) / $grid_x)}]
set die_width    [expr {max($die_width, 190.08)}]
if {$die_width - 2 * $core_margin < $sram_row + 20.0} {
    error "outline of $die_width um leaves less than 20 um of logic beside the SRAM row"
}

set handle [open $report_dir/outline.txt w]
puts $handle [format "%-24s %10.1f" cell_area_um2 $cell_area]
puts $handle [format "%-24s %10.2f" cell_growth $cell_growth]
puts $handle [format "%-24s %10.2f" utilization_target $utilization_target]
puts $handle [format "%-24s %10.1f" sram_area_um2 $sram_area]
puts $handle [format "%-24s %10.3f" sram_row_um $sram_row]
puts $handle [format "%-24s %10.3f" die_width_um $die_width]
puts $handle [format "%-24s %10.3f" die_height_um $die_height]
close $handle

initialize_floorplan \
    -die_area  [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin $core_margin \
                    [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]] \
    -site $kit_site
source $kit_dir/openRoad/make_tracks.tcl

# ----------------------------------------------------------------------------
# SRAM row
# ----------------------------------------------------------------------------
# The four SRAMs stand in one row along the east edge, in R0 so that their
# pins on the left edge face the logic, slot 0 westmost. A gap of 2.864 um
# between them, about 60 M5 tracks, lets each pin climb from M4 to M5 and M6
# and pass west over its neighbours, and makes the SRAM pitch 19.584 um, 408
# M5 tracks. The row is centred in height on a multiple of the M4 pitch, so
# that every SRAM pin lies on an M4 track.
set sram_height [expr {[$sram_master getHeight] / double($dbu)}]
set sram_y [expr {0.048 * round(($die_height - $sram_height) / 2 / 0.048)}]

set srams [macro_instances]
if {[llength $srams] != 4} {
    error "expected 4 SRAMs, found [llength $srams]"
}
set core [[ord::get_db_block] getCoreArea]
set x [expr {[$core xMax] / double($dbu)}]
foreach sram [lreverse $srams] {
    set x [expr {$x - $sram_width}]
    place_macro -macro_name [$sram getName] -location [list $x $sram_y] -orientation $sram_orientation
    set x [expr {$x - $sram_gap}]
}
check_macros

cut_rows -halo_width_x $sram_halo_x -halo_width_y $sram_halo_y

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------
# All pins are on M4 along the west edge, which faces the spine. The clock
# is at the middle of the edge. Inputs fill the lower half from the bottom,
# static configuration first, then capture and command, with rst and
# clk_enable next to the clock. Outputs fill the upper half, pass results and
# status first, then write-back, with the scan outputs at the top.
set lower [ports_matching {scan_en scan_in* cfg_* cap_valid cap_slot* cap_index* cap_data*
                           cap_close* cmd_valid cmd_kind* cmd_slot* cmd_state* rst clk_enable}]
set upper [ports_matching {done pwr_re* pwr_im* stat_* wb_ready wb_valid wb_addr* wb_data* scan_out*}]

set edge_low  $core_margin
set edge_high [expr {$die_height - $core_margin}]
set middle    [expr {$die_height / 2}]
set clock_gap 1.0

place_pin_column $lower west $pin_layer $edge_low [expr {$middle - $clock_gap}]
place_pin_column [list $clock_port] west $pin_layer [expr {$middle - 0.05}] [expr {$middle + 0.05}]
place_pin_column $upper west $pin_layer [expr {$middle + $clock_gap}] $edge_high
check_pins_placed

# ----------------------------------------------------------------------------
# Taps and scan pins
# ----------------------------------------------------------------------------
tapcell -distance 25 -tapcell_master $kit_tap_cell -endcap_master $kit_tap_cell
free_scan_pins

check_constrained floorplan 0
save_stage 2_floorplan
