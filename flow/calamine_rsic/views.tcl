# ============================================================================
# views.tcl
# The top's hand-off LEF abstract and one-corner Liberty views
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
# Early view
# ----------------------------------------------------------------------------
# write_timing_model gives each output a late clock-to-output table alone,
# which would let a hold check at the outputs start from the latest change.
# The early view is the late view with every clock-to-output table moved, at
# each of its load indices, by the earliest less the latest arrival measured
# at the port with that load. Both arrivals end in the port's one driver, so
# the early table keeps the late table's load axis and its allowance for the
# internal net, and never lies above it. The SDC's input delays stay, since
# an input that reached an output would have a combinational arc, which
# fails the stage. So does an arc that is not measured, or an output with
# arrivals and no arc.
proc write_early_view {late_file early_file library} {
    # Clock of each clock pin
    set port_clock {}
    foreach clock [all_clocks] {
        foreach source [get_property $clock sources] {
            dict set port_clock [get_full_name $source] [get_name $clock]
        }
    }

    # Clock-to-output tables of the late view
    set handle [open $late_file]
    set lines [split [read $handle] \n]
    close $handle
    set tables {}
    set loads {}
    set pin ""
    set clock_edge ""
    set table_edge ""
    set number 0
    foreach line $lines {
        if {[regexp {^    pin\("([^"]+)"\)} $line -> pin]} {
        } elseif {[regexp {^\s*timing\(\) \{} $line]} {
            set related ""
            set clock_edge ""
            set table_edge ""
        } elseif {[regexp {^\s*related_pin : "([^"]+)";} $line -> related]} {
        } elseif {[regexp {^\s*timing_type : (\S+);} $line -> type]} {
            switch -glob -- $type {
                rising_edge  {set clock_edge rise}
                falling_edge {set clock_edge fall}
                setup_* - hold_* - *_clock_tree_path {}
                default {
                    error "arc $related -> $pin in $late_file has the type $type, which the early view cannot carry"
                }
            }
            if {$clock_edge ne "" && ![dict exists $port_clock $related]} {
                error "clock-to-output arc of $pin in $late_file starts at $related, which no clock enters"
            }
        } elseif {$clock_edge ne "" && [regexp {^\s*cell_(rise|fall)\(} $line -> table_edge]} {
            set index {}
        } elseif {$table_edge ne "" && [regexp {^\s*index_1\("([^"]+)"\);} $line -> text]} {
            set index [lmap value [split $text ,] {expr {double([string trim $value])}}]
        } elseif {$table_edge ne "" && [regexp {^\s*index_[23]\(} $line]} {
            error "clock-to-output table of $pin in $late_file has more than one axis"
        } elseif {$table_edge ne "" && [regexp {^\s*values\("([^"]+)"\);} $line -> text]} {
            set values [lmap value [split $text ,] {expr {double([string trim $value])}}]
            if {![llength $index] || [llength $index] != [llength $values]} {
                error "clock-to-output table ($table_edge) of $pin in $late_file has no load axis to match its values"
            }
            set key [list $pin [dict get $port_clock $related] $clock_edge $table_edge]
            if {[dict exists $tables $key]} {
                error "two clock-to-output tables ($table_edge) from $related to $pin in $late_file"
            }
            dict set tables $key [list $number $index $values]
            set loads [lsort -real -unique [concat $loads $index]]
            set table_edge ""
        }
        incr number
    }
    if {![dict size $tables]} {
        error "no clock-to-output table in $late_file"
    }

    # Earliest and latest arrival at each output and load
    set arrivals {}
    foreach load $loads {
        set_load -pin_load $load [all_outputs]
        sta::worst_slack_cmd max
        foreach port [all_outputs] {
            set name [get_full_name $port]
            set port_pin [sta::find_pin $name]
            foreach vertex [$port_pin vertices] {
                if {$vertex eq "NULL"} continue
                foreach edge {rise fall} {
                    foreach side {min max} {
                        set paths [$vertex path_iterator $edge $side]
                        while {[$paths has_next]} {
                            set path [$paths next]
                            set tag [$path tag]
                            if {[regexp {^\d+ \S+ [v^](?:min|max) unclocked } $tag]} continue
                            if {![regexp {^\d+ \S+ [v^](min|max) (\S+) ([v^]) } $tag -> tag_side clock mark]
                                || $tag_side ne $side} {
                                $paths finish
                                error "arrival tag not understood at $name: $tag"
                            }
                            set launch_edge [expr {$mark eq "^" ? "rise" : "fall"}]
                            set time [expr {[sta::time_sta_ui [$path arrival]]
                                            - [sta::time_sta_ui [[sta::find_clock $clock] time $launch_edge]]}]
                            set key [list $name $clock $launch_edge $edge $load $side]
                            if {![dict exists $arrivals $key]
                                || ($side eq "min" ? $time < [dict get $arrivals $key] : $time > [dict get $arrivals $key])} {
                                dict set arrivals $key $time
                            }
                        }
                        $paths finish
                    }
                }
            }
        }
    }

    # Early tables
    set replaced {}
    set unmeasured {}
    set shifts {}
    set late_error 0.0
    dict for {key table} $tables {
        lassign $key pin clock clock_edge edge
        lassign $table number index values
        set early {}
        foreach load $index value $values {
            set min_key [list $pin $clock $clock_edge $edge $load min]
            set max_key [list $pin $clock $clock_edge $edge $load max]
            if {![dict exists $arrivals $min_key] || ![dict exists $arrivals $max_key]} {
                lappend unmeasured "$pin $edge from $clock ($clock_edge) at $load fF"
                break
            }
            set shift [expr {[dict get $arrivals $min_key] - [dict get $arrivals $max_key]}]
            lappend shifts [list $shift $pin $edge $load]
            set late_error [expr {max($late_error, abs($value - [dict get $arrivals $max_key]))}]
            lappend early [format %.5f [expr {$value + $shift}]]
        }
        regsub {values\("[^"]+"\)} [lindex $lines $number] "values(\"[join $early ,]\")" line
        lset lines $number $line
        dict set replaced $pin $clock $clock_edge 1
    }
    set measured_outputs [lsort -unique [lmap key [dict keys $arrivals] {lrange $key 0 2}]]
    foreach output $measured_outputs {
        if {![dict exists $replaced {*}$output]} {
            lappend unmeasured "[lindex $output 0] has arrivals from [lindex $output 1] ([lindex $output 2]) and no arc"
        }
    }
    if {[llength $unmeasured]} {
        error "early view of $late_file not written, [llength $unmeasured] arcs not measured or found:\n  [join [lrange $unmeasured 0 19] "\n  "]"
    }

    set shifts [lsort -real -index 0 $shifts]
    lassign [lindex $shifts 0] low low_pin low_edge low_load
    lassign [lindex $shifts end] high
    if {$high > 1e-3} {
        error "earliest arrival after the latest one at [lindex $shifts end 1] ([format %.3f $high] ps)"
    }

    # Library name and file
    set first [lindex $lines 0]
    if {![regsub {^library \(([^)]+)\) \{$} $first "library ($library) \{" first]} {
        error "first line of $late_file is not a library header: [lindex $lines 0]"
    }
    lset lines 0 $first
    set handle [open $early_file w]
    puts -nonewline $handle [join $lines \n]
    close $handle
    puts [format "early view: %d tables of %d outputs at %d loads, early less late %.2f to %.2f ps (%.2f at %s %s, %g fF)" \
        [dict size $tables] [llength [dict keys $replaced]] [llength $loads] $low $high $low $low_pin $low_edge $low_load]
    puts [format "early view: the late tables lie within %.2f ps of the latest arrival at their loads" $late_error]
}

# The partition's early view is read as the min library only now, so that
# the late view above cannot depend on it. Reading a library after the link
# leaves the old delays in place, so they are invalidated by hand. The
# early view comes last because the outputs keep its last load.
read_liberty -min [abstract_dir]/${partition}_${corner}_early.lib
sta::delays_invalid
write_early_view $out_dir/${design}_$corner.lib $out_dir/${design}_${corner}_early.lib ${design}_${corner}_early
puts "views: $design $corner written"
