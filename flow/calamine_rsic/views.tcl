# ============================================================================
# views.tcl
# The top's hand-off LEF abstract and one-corner Liberty view
# ============================================================================
# Run once for each corner, each in a session of its own (make views): with
# several corners loaded, a fast view takes the slow corner's clock-to-output
# and hides hold misses in the level above.

set flow_lib $flow_root/flow/lib
set corner $::env(CORNER)
set out_dir $build_dir/views
file mkdir $out_dir

load_stage final $corner

# The view is written without the SDC's driving cell, which would otherwise
# be counted into every arc, and without derates, which the level above
# applies itself. scan_en is left free so that its arcs are in the view.
set ::clock_tree_built 1
rename set_driving_cell kept_set_driving_cell
proc set_driving_cell {args} {}
read_checked_sdc $flow_root/$sdc_func
rename set_driving_cell {}
rename kept_set_driving_cell set_driving_cell
unset_case_analysis [get_ports scan_en]
unset_timing_derate
set_clock_latency -source 0 [all_clocks]
set_propagated_clock [all_clocks]
read_spef $build_dir/final.spef

write_timing_model -library_name ${design}_$corner -cell_name $design $out_dir/${design}_$corner.lib
# The abstract's obstructions end at the core's east edge (x 691.2 um of the
# die's 692.928 um) and start at the die's west edge, so the east margin was
# left open on every layer. The chip must keep out of the whole outline, and
# the view says so: each obstruction that spans the core's full height is
# widened to the die on both sides. A view without such an obstruction
# fails.
proc widen_obstructions {file} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set die [$block getDieArea]
    set width  [expr {[$die xMax] / double($dbu)}]
    set height [expr {[$die yMax] / double($dbu)}]
    set handle [open $file]
    set lines [split [read $handle] \n]
    close $handle
    set out {}
    set inside 0
    set widened 0
    foreach line $lines {
        if {[regexp {^\s*OBS\s*$} $line]} {
            set inside 1
        } elseif {$inside && [regexp {^\s*END\s*$} $line]} {
            set inside 0
        } elseif {$inside && [regexp {^(\s*)RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line -> indent x0 y0 x1 y1]
                  && abs($y0) < 1e-6 && abs($y1 - $height) < 1e-6} {
            set line [format "%sRECT 0 0 %s %s ;" $indent [format %g $width] [format %g $height]]
            incr widened
        }
        lappend out $line
    }
    if {$widened == 0} {
        error "no full-height obstruction in $file to widen"
    }
    set handle [open $file w]
    puts -nonewline $handle [join $out \n]
    close $handle
    puts "views: $widened obstructions widened to the die, $width by $height um"
}

if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $out_dir/$design.lef
    widen_obstructions $out_dir/$design.lef
}
puts "views: $design $corner written"
