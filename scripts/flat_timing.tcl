# ============================================================================
# flat_timing.tcl
# Flat setup and hold of both levels, one corner
# ============================================================================

# Run under sta with MODE and CORNER set; see flat_design.tcl for the rest.
source [file join [file dirname [file normalize [info script]]] flat_design.tcl]

set check flat_timing
set report_dir [setting REPORT_DIR [file join [file dirname [file dirname [file normalize [info script]]]] build scratch flat_timing]]
file mkdir $report_dir

read_flat_design $check
check_annotation $check

# ----------------------------------------------------------------------------
# Constrained endpoints
# ----------------------------------------------------------------------------
lassign [capture {
    check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks
}] status result text
if {$status} {
    abort $check "check_setup failed: $result"
}
set text [string trim $text]
set handle [open $report_dir/$mode.$corner.check_setup.txt w]
puts $handle $text
close $handle
if {$text eq ""} {
    item PASS "constraints" "check_setup clean"
} else {
    set counts [regexp -all -inline -line {^Warning: .*$} $text]
    set counts [lmap line $counts {string range $line 9 end}]
    item FAIL "constraints" "[join $counts { }] (see $report_dir/$mode.$corner.check_setup.txt)"
}

# ----------------------------------------------------------------------------
# Slack
# ----------------------------------------------------------------------------
foreach {side label} {max setup min hold} {
    set worst [sta::worst_slack_cmd $side]
    set total [sta::total_negative_slack_cmd $side]
    if {$worst > 1e10} {
        item FAIL "$label worst slack" "no $label check found"
        continue
    }
    item [expr {$worst < 0 ? "FAIL" : "PASS"}] "$label worst slack" "[ps $worst] ps"
    item [expr {$total < 0 ? "FAIL" : "PASS"}] "$label total negative slack" "[ps $total] ps"
}

# ----------------------------------------------------------------------------
# Clock-path slew
# ----------------------------------------------------------------------------
# Measured only where the SDC limits it with set_max_transition -clock_path.
# The slew is read at every pin of the clock network, from the ports to the
# clock pins of registers and SRAMs.
set limit ""
set handle [open $repository/flow/sdc/$design.$mode.sdc]
foreach line [split [read $handle] \n] {
    if {![regexp {^\s*set_max_transition\s} $line] || ![string match *-clock_path* $line]} continue
    if {![regexp {\s(-?[0-9][0-9.eE+-]*)(\s|$)} $line -> value]} {
        abort $check "clock-path slew limit not understood: $line"
    }
    set limit [expr {$limit eq "" ? $value : min($limit, $value)}]
}
close $handle
if {$limit eq ""} {
    item INFO "clock-path slew" "no set_max_transition -clock_path in the SDC"
} else {
    set pins 0
    set worst 0.0
    set worst_pin ""
    set over 0
    foreach pin [get_pins -hierarchical *] {
        if {![sta::is_clock $pin]} continue
        set slew [get_property $pin slew_max]
        incr pins
        if {$slew > $worst} {
            set worst $slew
            set worst_pin [get_full_name $pin]
        }
        if {$slew > $limit} {
            incr over
        }
    }
    item [expr {$pins && !$over ? "PASS" : "FAIL"}] "clock-path slew" \
        [format "%d of %d clock pins over %s ps, worst %.1f ps at %s" $over $pins $limit $worst $worst_pin]
}

# The worst paths go to the report folder for the diagnosis.
set handle [open $report_dir/$mode.$corner.paths.txt w]
foreach side {max min} {
    lassign [capture {
        report_checks -path_delay $side -group_path_count 20 -endpoint_path_count 1 \
            -fields {slew capacitance fanout input_pins} -digits 1
    }] status result text
    puts $handle $text
}
close $handle

finish $check
