# ============================================================================
# liberty_views.tcl
# Procedures that complete a view of write_timing_model: slew-indexed setup
# and hold tables, and the early (hold) view. The partition's abstract stage
# (flow/lib/abstract.tcl) and the top's views stage
# (flow/calamine_rsic/views.tcl) source it, in a session that holds one
# corner.
# ============================================================================

# ----------------------------------------------------------------------------
# Setup and hold at the input and clock slews
# ----------------------------------------------------------------------------
# write_timing_model gives each input's setup and hold one value, taken with
# an ideal edge at the pin and at the clock pin. A partition pin at the top
# is reached through the top's wires, with up to 233 ps of slew at SS on the
# scan inputs of the far copies, and the first cell inside then switches
# later: timed through the view, the top's scan_in[11] read 45.7 ps less
# setup and 40.0 ps more hold than timed flat (Run record: Liberty view
# correlation, section 4). A slow edge at the clock pin delays the registers
# behind it, each by its own amount: 40 ps at the partition's clk took
# 11.8 ps from rst's hold slack at SS and 4.9 ps from cmd_valid's (same
# record, section 9). Each check therefore becomes a table over the clock
# pin's transition (index_1) and the constrained pin's transition (index_2).
#
# Every clock pin of a check gets one transition and every constrained
# input another (set_input_transition), and each pin's own worst setup and
# hold slack is read for each data edge. A port's slack depends only on the
# paths that start at it, so all ports are measured in one update. Each
# port's input delay is set to 0 against the clock of its checks. With the
# input delay and the clock fixed, a check's value moves by minus its
# slack's move, so a table is the view's value plus the slack at ideal edges
# less the slack at its indices. The view's own value stays the one at ideal
# edges, which lies below the first indices and is extrapolated from them.
#
# The clock's transition moves the capture side of a check and the input's
# the launch side, so their moves add. Each change of the clock's
# transition times the whole tree again (4 to 10 s), so the slack is
# measured along each axis from the first index of the other, and at the
# far corner of the grid to test the sum. Measured at all 40 points, every
# table of both levels lay within 0.001 ps of the sum at all corners (Run
# record: Liberty view correlation, section 10). They would not add behind
# a clock gate whose enable is an input, since the kit's gate has a check
# table over both transitions. Where the far corner lies more than 0.5 ps
# from the sum, the whole grid is therefore measured.

# Worst setup and hold slack of each check at each point (the clock pins'
# and the inputs' transition), added to slack
proc read_slew_slacks {file points clock_ports ports arcs related_of port_clock slack} {
    foreach point $points {
        lassign $point clock_slew slew
        set_input_transition $clock_slew $clock_ports
        set_input_transition $slew $ports
        foreach group [list $clock_ports $ports] target [list $clock_slew $slew] {
            foreach port $group {
                foreach side {slew_min slew_max} {
                    set measured [get_property $port $side]
                    if {abs($measured - $target) > 0.01} {
                        error "[get_full_name $port] has a $side of $measured ps where the slew tables set $target ps"
                    }
                }
            }
        }
        foreach key [dict keys $arcs] {
            lassign $key pin check edge related
            if {[llength [dict get $related_of $pin]] == 1} {
                set value [get_property [get_ports $pin] slack_${check}_$edge]
            } else {
                set ends [find_timing_paths -${edge}_from [get_ports $pin] -to [dict get $port_clock $related] \
                              -path_delay $check -group_path_count 1 -endpoint_path_count 1]
                if {![llength $ends]} {
                    error "$pin has a $check check against $related in $file and no path to its registers"
                }
                set value [tcl::mathfunc::min {*}[lmap end $ends {get_property $end slack}]]
            }
            if {![string is double -strict $value] || abs($value) > 1e6} {
                error "$pin has a $check check against $related in $file and no constrained $edge slack at $slew ps, clock at $clock_slew ps ($value)"
            }
            dict set slack $key $point $value
        }
    }
    return $slack
}

# The stage stops on a port whose slew is not the one set (a driving cell
# overrides set_input_transition), a check on a port that is not an input, a
# clock pin that no clock enters, a table that already has an axis, a line
# of an arc that is not understood, an unconstrained slack, and a view value
# that is not the clock's offset less the ideal slack.
proc write_slew_checks {file slews clock_slews {exempt {}}} {
    set handle [open $file]
    set lines [split [read $handle] \n]
    close $handle

    set arcs {}
    set related_of {}
    set pin ""
    set related ""
    set check ""
    set table_edge ""
    set number 0
    foreach line $lines {
        if {[regexp {^    pin\("([^"]+)"\)} $line -> pin]} {
        } elseif {[regexp {^\s*timing\(\) \{} $line]} {
            set related ""
            set check ""
            set table_edge ""
        } elseif {[regexp {^\s*related_pin : "([^"]+)";} $line -> related]} {
        } elseif {[regexp {^\s*timing_type : (\S+);} $line -> type]} {
            switch -- $type {
                setup_rising {set check max}
                hold_rising  {set check min}
                setup_falling - hold_falling {
                    error "check $type from $related to $pin in $file: the slew tables take rising clock edges alone"
                }
                default {set check ""}
            }
            if {$check ne ""} {
                if {[dict exists $related_of $pin]} {
                    dict set related_of $pin [lsort -unique [concat [dict get $related_of $pin] [list $related]]]
                } else {
                    dict set related_of $pin [list $related]
                }
            }
        } elseif {$check ne "" && [regexp {^\s*(rise|fall)_constraint\((\S+)\) \{} $line -> table_edge template]} {
            if {$template ne "scalar"} {
                error "$check check of $pin in $file already has the table $template"
            }
            set header $number
        } elseif {$table_edge ne "" && [regexp {^\s*values\("([^",]+)"\);} $line -> text]} {
            set key [list $pin $check $table_edge $related]
            if {[dict exists $arcs $key]} {
                error "two $check checks ($table_edge) of $pin against $related in $file"
            }
            dict set arcs $key [list $header $number [expr {double([string trim $text])}]]
            set table_edge ""
        } elseif {$table_edge ne "" && ![regexp {^\s*\}?\s*$} $line]} {
            error "line [expr {$number + 1}] of $file not understood in a $check check of $pin: $line"
        }
        incr number
    }
    if {![dict size $arcs]} {
        error "no setup or hold check in $file"
    }

    # Constrained and clock ports
    set pins [lsort -unique [lmap key [dict keys $arcs] {lindex $key 0}]]
    set ports {}
    foreach pin $pins {
        set port [get_ports -quiet $pin]
        if {[llength $port] != 1 || [get_property $port direction] ne "input"} {
            error "$pin has checks in $file and is not an input port"
        }
        lappend ports $port
    }
    set port_clock {}
    foreach clock [all_clocks] {
        foreach source [get_property $clock sources] {
            dict set port_clock [get_full_name $source] $clock
        }
    }
    set clock_pins [lsort -unique [concat {*}[dict values $related_of]]]
    foreach related $clock_pins {
        if {![dict exists $port_clock $related]} {
            error "checks in $file are against $related, which no clock enters"
        }
    }
    set clock_ports [get_ports $clock_pins]

    # Each constrained port gets an input delay of 0 against the clock of each
    # of its checks, as write_timing_model gives it: the SDC leaves scan_en
    # without one. A value that does not change with the slew does not move a
    # table. A port with checks against one clock is read by its own slack; a
    # port with checks against two (the top's scan_en) by its worst path to
    # each clock's registers, the worst of its path groups.
    foreach pin $pins {
        set add {}
        foreach related [dict get $related_of $pin] {
            set_input_delay 0 -clock [dict get $port_clock $related] {*}$add [get_ports $pin]
            set add -add_delay
        }
    }

    # Slack at ideal edges, along each axis and at the far corner
    set first_clock [lindex $clock_slews 0]
    set last_clock [lindex $clock_slews end]
    set first_slew [lindex $slews 0]
    set last_slew [lindex $slews end]
    set points [list {0 0}]
    foreach slew $slews {
        lappend points [list $first_clock $slew]
    }
    foreach clock_slew [lrange $clock_slews 1 end] {
        lappend points [list $clock_slew $first_slew]
    }
    lappend points [list $last_clock $last_slew]
    set slack [read_slew_slacks $file $points $clock_ports $ports $arcs $related_of $port_clock {}]

    # Grid from the two axes, tested at the far corner
    set grid {}
    set worst {0.0 {}}
    dict for {key values} $slack {
        set base [dict get $values [list $first_clock $first_slew]]
        foreach clock_slew $clock_slews {
            foreach slew $slews {
                dict set grid $key [list $clock_slew $slew] [expr {[dict get $values [list $clock_slew $first_slew]]
                                                                  + [dict get $values [list $first_clock $slew]] - $base}]
            }
        }
        set excess [expr {[dict get $values [list $last_clock $last_slew]] - [dict get $grid $key [list $last_clock $last_slew]]}]
        if {abs($excess) >= abs([lindex $worst 0])} {
            set worst [list $excess $key]
        }
    }
    lassign $worst excess key
    puts [format "slew checks: slack at %s and %s ps less the sum of the moves along the axes %.3f ps at most (%s %s %s)" \
        $last_clock $last_slew $excess {*}[lrange $key 0 2]]
    if {abs($excess) > 0.5} {
        set points {}
        foreach clock_slew [lrange $clock_slews 1 end] {
            foreach slew [lrange $slews 1 end] {
                if {$clock_slew != $last_clock || $slew != $last_slew} {
                    lappend points [list $clock_slew $slew]
                }
            }
        }
        puts "slew checks: the moves do not add, so the other [llength $points] points of the grid are measured"
        set slack [read_slew_slacks $file $points $clock_ports $ports $arcs $related_of $port_clock $slack]
        dict for {key values} $slack {
            foreach clock_slew $clock_slews {
                foreach slew $slews {
                    dict set grid $key [list $clock_slew $slew] [dict get $values [list $clock_slew $slew]]
                }
            }
        }
    }
    set_input_transition 0 $ports
    set_input_transition 0 $clock_ports

    # The view's value is the clock's fixed offset less the slack at ideal
    # edges, for every pin of one clock and check. A spread above 0.5 ps means
    # that the view was taken otherwise, and the tables would not fit it. The
    # ports in exempt reach their registers under a set_max_delay, whose
    # offset is its own; it is the same at every slew, and they are left out.
    set offsets {}
    dict for {key arc} $arcs {
        lassign $key pin check edge related
        if {$pin in $exempt} continue
        dict lappend offsets [list $related $check] [expr {[lindex $arc 2] + [dict get $slack $key {0 0}]}]
    }
    dict for {group values} $offsets {
        set values [lsort -real $values]
        set spread [expr {[lindex $values end] - [lindex $values 0]}]
        puts [format "slew checks: %s %s value plus ideal slack %.3f to %.3f ps over %d tables" \
            {*}$group [lindex $values 0] [lindex $values end] [llength $values]]
        if {$spread > 0.5} {
            error "$file: the [lindex $group 1] checks against [lindex $group 0] are not the slack at an ideal edge (spread [format %.3f $spread] ps)"
        }
    }

    # Tables
    set index_1 [join [lmap slew $clock_slews {format %.5f $slew}] ", "]
    set index_2 [join [lmap slew $slews {format %.5f $slew}] ", "]
    set moves {}
    dict for {key arc} $arcs {
        lassign $arc header number value
        set ideal [dict get $slack $key {0 0}]
        set rows {}
        foreach clock_slew $clock_slews {
            set row {}
            foreach slew $slews {
                lappend row [format %.5f [expr {$value + $ideal - [dict get $grid $key [list $clock_slew $slew]]}]]
            }
            lappend rows [join $row ", "]
        }
        set at_slew [expr {[dict get $slack $key [list $first_clock $first_slew]] - [dict get $slack $key [list $first_clock $last_slew]]}]
        set at_clock [expr {[dict get $slack $key [list $first_clock $first_slew]] - [dict get $slack $key [list $last_clock $first_slew]]}]
        lappend moves [list $at_slew $at_clock {*}$key]
        set indent [lindex [regexp -inline {^\s*} [lindex $lines $number]] 0]
        lset lines $header [regsub {\(scalar\)} [lindex $lines $header] (constraint_slew)]
        lset lines $number [join [list "${indent}index_1(\"$index_1\");" "${indent}index_2(\"$index_2\");" \
                                      "${indent}values(\"[join $rows {", "}]\");"] \n]
    }
    set template [list "  lu_table_template(constraint_slew) \{" \
                      "    variable_1 : related_pin_transition;" \
                      "    variable_2 : constrained_pin_transition;" \
                      "    index_1(\"$index_1\");" "    index_2(\"$index_2\");" "  \}"]
    set first [lsearch -regexp $lines {^  lu_table_template\(}]
    if {$first < 0} {
        error "no lu_table_template in $file to put the slew template beside"
    }
    set lines [linsert $lines $first {*}$template]
    set handle [open $file w]
    puts -nonewline $handle [join $lines \n]
    close $handle

    foreach check {max min} name {setup hold} {
        set list [lsearch -all -inline -index 3 $moves $check]
        foreach position {0 1} axis [list input clock] first [list $first_slew $first_clock] last [list $last_slew $last_clock] {
            set list [lsort -real -index $position $list]
            set low [lindex $list 0]
            set high [lindex $list end]
            puts [format "slew checks: %d %s tables of %d inputs, %s at %s ps less at %s ps %.2f (%s) to %.2f ps (%s)" \
                [llength $list] $name [llength $pins] $axis $last $first \
                [lindex $low $position] [lindex $low 2] [lindex $high $position] [lindex $high 2]]
        }
    }
}

# The transitions of the tables. The input's run from a buffer's near pin to
# the kit's 320 ps limit and past it, where the top's widest nets reached at
# SS. The clock pin's cover the partitions' clock pins at the top (61 to
# 63 ps at SS) and the partition's clk under the SDC's BUFx4 (73 ps at SS).
set view_check_slews {5 20 50 100 160 240 320 400}
set view_clock_slews {5 20 40 80 160}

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

