# ============================================================================
# abstract.tcl
# Partition LEF and one-corner late and early Liberty views
# ============================================================================

set flow_lib [file dirname [file normalize [info script]]]
set ::env(THREADS) [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 8}]
source $flow_lib/common.tcl

set corner $::env(CORNER)
set out_dir $build_dir/abstract
file mkdir $out_dir

# The view is taken from the routed partition with its extracted parasitics
# and its built tree, so the clock pin carries the tree's insertion.
set source_stage [expr {[info exists ::env(ABSTRACT_SOURCE)] ? $::env(ABSTRACT_SOURCE) : "final"}]
load_stage $source_stage $corner

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------
# The view is written without the SDC's driving cell, which would otherwise
# be counted into every arc, and without derates, which the top applies
# itself. scan_en is left free so that its arcs are in the view.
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

if {$source_stage eq "final"} {
    read_spef $build_dir/final.spef
} else {
    set_wire_parasitics
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
}

# ----------------------------------------------------------------------------
# Supply pins
# ----------------------------------------------------------------------------
# Each supply strap of the abstract is one pin rectangle the width of the
# partition, and the top's drop analysis draws a block's whole current at
# the centre of each of its pin rectangles: 93 mA a partition on one line
# down its middle, 7.9% of drop where the partition's cells, spread over the
# straps, draw it along them. Each strap is therefore also written as
# segments of the top's M7 strap pitch, overlapping the whole strap, so that
# the analysis draws the current along it. The metal is the same.
proc segment_supply_pins {file layer length} {
    set handle [open $file]
    set lines [split [read $handle] \n]
    close $handle
    set out {}
    set pin ""
    set current_layer ""
    set added 0
    foreach line $lines {
        lappend out $line
        if {[regexp {^\s*PIN\s+(\S+)} $line -> name]} {
            set pin $name
        } elseif {[regexp {^\s*END\s+(\S+)} $line -> name] && $name eq $pin} {
            set pin ""
        } elseif {[regexp {^\s*LAYER\s+(\S+)} $line -> name]} {
            set current_layer $name
        } elseif {$pin in {VDD VSS} && $current_layer eq $layer
                  && [regexp {^(\s*)RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line -> indent x0 y0 x1 y1]} {
            if {$x1 - $x0 < 2 * $length} {
                continue
            }
            for {set x $x0} {$x < $x1 - 1e-6} {set x [expr {$x + $length}]} {
                lappend out [format "%sRECT %.3f %s %.3f %s ;" $indent $x $y0 [expr {min($x + $length, $x1)}] $y1]
                incr added
            }
        }
    }
    if {$added == 0} {
        error "no $layer supply pin rectangle in $file to segment"
    }
    set handle [open $file w]
    puts -nonewline $handle [join $out \n]
    close $handle
    puts "abstract: $added supply pin segments of $length um on $layer"
}

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------
source $flow_lib/liberty_views.tcl
write_timing_model -library_name ${design}_$corner -cell_name $design $out_dir/${design}_$corner.lib
write_slew_checks $out_dir/${design}_$corner.lib $view_check_slews $view_clock_slews
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $out_dir/$design.lef
    # 10.8 um is the top's M7 strap pitch (flow/calamine_rsic/pdn.tcl).
    segment_supply_pins $out_dir/$design.lef $supply_pin_layer 10.8
}

# The outputs keep the last load of the early view's measurement, so it
# comes last.
write_early_view $out_dir/${design}_$corner.lib $out_dir/${design}_${corner}_early.lib ${design}_${corner}_early
