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

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------
write_timing_model -library_name ${design}_$corner -cell_name $design $out_dir/${design}_$corner.lib
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $out_dir/$design.lef
    # 10.8 um is the top's M7 strap pitch (flow/calamine_rsic/pdn.tcl).
    segment_supply_pins $out_dir/$design.lef $supply_pin_layer 10.8
}

# The outputs keep the last load of the early view's measurement, so it
# comes last.
write_early_view $out_dir/${design}_$corner.lib $out_dir/${design}_${corner}_early.lib ${design}_${corner}_early
