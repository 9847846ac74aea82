# ============================================================================
# sram_hold.tcl
# Hold at the SRAM inputs, the partition alone or both levels flat, one mode
# and one corner
# ============================================================================

# Run under sta with LEVEL (partition or flat), MODE and CORNER set; see
# flat_design.tcl for the rest. SDC_DIR names another folder of partition
# SDCs, to see the check fail on one without the derate. The partition alone is read with its own
# SDC, which derates the SRAM's checks; the flat design with the top's SDC
# and the derates of flat_design.tcl.
#
# The SRAM's timing view is typical only and derated by 10%, so its 50 ps
# hold becomes 55 ps, and with 8 ps of uncertainty an SRAM input needs 63 ps
# of hold (Calamine-RSIC Specification, section 12.5). Every input pin of
# every SRAM but its clock is an endpoint here. The check fails where an
# input's hold slack is negative, where the hold requirement of the worst
# path is not the derated 55 ps (a missing or wrong early check derate), or
# where no SRAM input is found.
source [file join [file dirname [file normalize [info script]]] flat_design.tcl]

set check sram_hold
set level [setting LEVEL flat]
set report_dir [setting REPORT_DIR [file join $repository build scratch sram_hold]]
file mkdir $report_dir
set sram_cell fakeram_256x128
set sram_hold_ps 50.0
set check_derate 1.10

proc read_partition_design {check} {
    global corner mode partition partition_netlist partition_spef parasitics repository

    if {$corner ni {slow fast}} {
        abort $check "CORNER must be slow or fast, not $corner"
    }
    if {$mode ni {func shift}} {
        abort $check "MODE must be func or shift, not $mode"
    }
    set sdc [setting SDC_DIR $repository/flow/sdc]/$partition.$mode.sdc
    set libraries [concat [kit_liberty $corner] [list [kit_sram_liberty]]]
    require_files $check [concat $libraries [list $partition_netlist $partition_spef $sdc]]
    suppress_msg 1212
    foreach library $libraries {
        if {[catch {read_liberty $library} message]} {
            abort $check "reading $library failed: $message"
        }
    }
    quiet $check "reading the netlist" [list read_verilog $partition_netlist]
    quiet $check "linking $partition" [list link_design $partition]
    quiet $check "reading $partition_spef" [list read_spef $partition_spef]
    set ::clock_tree_built 1
    quiet $check "reading $sdc" [list read_sdc $sdc]
    set_propagated_clock [all_clocks]
    if {$mode eq "shift"} {
        hold_clock_gates_open $check
    }
}

switch -- $level {
    partition {read_partition_design $check}
    flat      {read_flat_design $check}
    default   {abort $check "LEVEL must be partition or flat, not $level"}
}
check_annotation $check

# ----------------------------------------------------------------------------
# SRAM inputs
# ----------------------------------------------------------------------------
set srams [get_cells -hierarchical -quiet -filter "ref_name == $sram_cell" *]
set pins {}
foreach sram $srams {
    foreach pin [get_pins -of_objects $sram -filter "direction == input"] {
        if {![sta::is_clock $pin]} {
            lappend pins $pin
        }
    }
}
if {![llength $pins]} {
    abort $check "no input pin of a $sram_cell found"
}

set worst 1e30
set worst_pin ""
set total 0.0
set negative 0
set unconstrained {}
# Pin properties are in the session's units (ps).
foreach pin $pins {
    set slack [get_property $pin slack_min]
    if {![string is double -strict $slack] || abs($slack) > 1e6} {
        lappend unconstrained [get_full_name $pin]
        continue
    }
    set total [expr {$total + $slack}]
    if {$slack < 0} {
        incr negative
    }
    if {$slack < $worst} {
        set worst $slack
        set worst_pin $pin
    }
}
if {[llength $unconstrained]} {
    item FAIL "SRAM inputs constrained" \
        "[llength $unconstrained] of [llength $pins] inputs without a hold check, first [lindex $unconstrained 0]"
} else {
    item PASS "SRAM inputs constrained" "[llength $pins] inputs of [llength $srams] SRAMs, each with a hold check"
}
if {$worst_pin eq ""} {
    abort $check "no SRAM input has a hold check"
}

# The requirement of the worst path: the library hold times the early check
# derate.
set ends [find_timing_paths -path_delay min -to $worst_pin -group_path_count 1 -endpoint_path_count 1]
if {![llength $ends]} {
    abort $check "no hold path to [get_full_name $worst_pin]"
}
set margin [sta::time_sta_ui [[lindex $ends 0] margin]]
set wanted [expr {$sram_hold_ps * $check_derate}]
item [expr {abs($margin - $wanted) < 0.01 ? "PASS" : "FAIL"}] "SRAM hold requirement" \
    [format "%.2f ps at %s, %.2f ps wanted (%.0f ps derated by %.2f)" $margin [get_full_name $worst_pin] $wanted $sram_hold_ps $check_derate]

set mean [expr {$total / ([llength $pins] - [llength $unconstrained])}]
item [expr {$negative ? "FAIL" : "PASS"}] "SRAM input hold" \
    [format "worst %.1f ps at %s, mean %.1f ps, %d of %d below 0" $worst [get_full_name $worst_pin] $mean $negative [llength $pins]]

set handle [open $report_dir/$level.$mode.$corner.worst.txt w]
lassign [capture {
    report_checks -path_delay min -to $worst_pin -fields {slew capacitance input_pins} -digits 2
}] status result text
puts $handle $text
close $handle

finish $check
