# ============================================================================
# views.tcl
# The top's hand-off LEF abstract and one-corner Liberty views
# ============================================================================
# Run once for each corner, each in a session of its own (make views): with
# several corners loaded, a fast view takes the slow corner's clock-to-output
# and hides hold misses in the level above.

set flow_lib $flow_root/flow/lib
source $flow_lib/liberty_views.tcl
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

# write_timing_model ends each clock tree at the partition clock pins and
# leaves out the insertion inside the partitions, which their views carry as
# clock-tree-path arcs. Every clock-tree-path arc of the view is therefore
# given the latency that sta reports with that internal latency included,
# from the port to the earliest and the latest register or SRAM clock pin.
# A clock without a measured latency for both edges, or without both arcs,
# fails the stage.
proc clock_insertion {report} {
    tee -file $report -quiet {report_clock_latency -include_internal_latency -digits 5}
    set handle [open $report]
    set lines [split [read $handle] \n]
    close $handle
    set clock ""
    set edge ""
    set latency {}
    foreach line $lines {
        if {[regexp {^Clock (\S+)$} $line -> clock]} {
            set edge ""
        } elseif {[regexp {^(rise|fall) -> (rise|fall)$} $line -> from to]} {
            if {$from ne $to} {
                error "clock $clock has an inverting tree path ($from -> $to), see $report"
            }
            set edge $from
        } elseif {[regexp {^\s*(-?[0-9.]+)\s+(-?[0-9.]+) latency$} $line -> early late]} {
            if {$clock eq "" || $edge eq ""} {
                error "clock latency report not understood at '$line', see $report"
            }
            dict set latency $clock $edge min $early
            dict set latency $clock $edge max $late
        }
    }
    foreach clock [all_clocks] {
        set name [get_name $clock]
        foreach edge {rise fall} {
            if {![dict exists $latency $name $edge]} {
                error "no $edge latency of $name in $report"
            }
        }
    }
    return $latency
}

proc set_clock_tree_arcs {file latency} {
    set port_clock {}
    foreach clock [all_clocks] {
        foreach source [get_property $clock sources] {
            dict set port_clock [get_full_name $source] [get_name $clock]
        }
    }
    set handle [open $file]
    set lines [split [read $handle] \n]
    close $handle
    set out {}
    set pin ""
    set sense ""
    set side ""
    set edge ""
    set replaced {}
    foreach line $lines {
        if {[regexp {^    pin\("([^"]+)"\)} $line -> pin]} {
        } elseif {[regexp {^\s*timing\(\) \{} $line]} {
            set sense ""
            set side ""
            set edge ""
        } elseif {[regexp {^\s*timing_sense : (\S+);} $line -> sense]} {
        } elseif {[regexp {^\s*timing_type : (min|max)_clock_tree_path;} $line -> side]} {
            if {$sense ne "positive_unate" || ![dict exists $port_clock $pin]} {
                error "clock-tree-path arc on $pin with sense '$sense' in $file cannot be set"
            }
        } elseif {$side ne "" && [regexp {^\s*cell_(rise|fall)\(scalar\)} $line -> edge]} {
        } elseif {$side ne "" && $edge ne "" && [regexp {^(\s*values\(")([^"]+)("\);)$} $line -> head old tail]} {
            if {[dict exists $replaced $pin $side $edge]} {
                error "two ${side}_clock_tree_path arcs ($edge) on $pin in $file"
            }
            set value [dict get $latency [dict get $port_clock $pin] $edge $side]
            set line [format "%s%.5f%s" $head $value $tail]
            dict set replaced $pin $side $edge [list $old $value]
            set edge ""
        }
        lappend out $line
    }
    dict for {pin clock} $port_clock {
        foreach side {min max} {
            foreach edge {rise fall} {
                if {![dict exists $replaced $pin $side $edge]} {
                    error "no ${side}_clock_tree_path arc ($edge) on $pin in $file"
                }
                lassign [dict get $replaced $pin $side $edge] old value
                puts [format "views: %-8s %s %-4s insertion %9.2f ps, write_timing_model gave %9.2f ps" \
                    $pin $side $edge $value $old]
            }
        }
    }
    set handle [open $file w]
    puts -nonewline $handle [join $out \n]
    close $handle
}

set_clock_tree_arcs $out_dir/${design}_$corner.lib [clock_insertion $report_dir/views_clock_latency.$corner.txt]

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

# ----------------------------------------------------------------------------
# Setup and hold at the input and clock slews, and the early view
# ----------------------------------------------------------------------------
# Both procedures are the partition's (flow/lib/liberty_views.tcl). The
# slew tables are taken with the partition's late views, as the late view's
# values were, so each partition's checks follow the slew of the top's tree
# at its clock pin. The resets and scan_en reach registers under the SDC's
# set_max_delay (the reset inputs, and scan_en from clk_core's input delay to
# clk_reg's registers), so their values sit at offsets of their own: 571.4
# and 843.6 ps for the resets and 782.7 and 829.2 ps for scan_en's setup at
# SS, against 970.0 and 4970.0 ps for the other inputs.
write_slew_checks $out_dir/${design}_$corner.lib $view_check_slews $view_clock_slews {rst_core_n rst_reg_n scan_en}

# The partition's early view is read as the min library only now, so that
# the late view above cannot depend on it. Reading a library after the link
# leaves the old delays in place, so they are invalidated by hand. The
# early view comes last because the outputs keep its last load.
read_liberty -min [abstract_dir]/${partition}_${corner}_early.lib
sta::delays_invalid
write_early_view $out_dir/${design}_$corner.lib $out_dir/${design}_${corner}_early.lib ${design}_${corner}_early
puts "views: $design $corner written"
