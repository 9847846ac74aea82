# ============================================================================
# flat_design.tcl
# Both levels linked flat with parasitics, one corner
# ============================================================================

set script_dir [file dirname [file normalize [info script]]]
set repository [file dirname $script_dir]
source $repository/flow/lib/kit.tcl

set design     calamine_rsic
set partition  rsic_antenna
set partition_instances {u_antenna0 u_antenna1 u_antenna2 u_antenna3}

proc setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

# Settings come from the environment. In a SPEF name, {corner} stands for
# the corner, for parasitics extracted per corner. PARASITICS=none reads no
# SPEF, which fails the check but times the rest with ideal wires.
set corner            [setting CORNER slow]
set mode              [setting MODE func]
set top_netlist       [setting TOP_NETLIST $repository/build/$design/final.v]
set partition_netlist [setting PARTITION_NETLIST $repository/build/$partition/final.v]
set top_spef          [string map [list \{corner\} $corner] [setting TOP_SPEF $repository/build/$design/final.spef]]
set partition_spef    [string map [list \{corner\} $corner] [setting PARTITION_SPEF $repository/build/$partition/final.spef]]
set parasitics        [setting PARASITICS spef]

# ----------------------------------------------------------------------------
# Reporting
# ----------------------------------------------------------------------------
set verdicts {}

proc item {verdict label detail} {
    global verdicts
    lappend verdicts $verdict
    puts [format "%-4s  %-34s  %s" $verdict $label $detail]
}

proc finish {check} {
    global verdicts corner mode
    set misses [llength [lsearch -all -exact $verdicts FAIL]]
    if {$misses} {
        puts "FAIL  $check $mode $corner: $misses of [llength $verdicts] items missed"
        exit 1
    }
    puts "PASS  $check $mode $corner: [llength $verdicts] items"
    exit 0
}

proc abort {check message} {
    global corner mode
    puts $message
    puts "FAIL  $check $mode $corner: could not run"
    exit 2
}

# Output of a command in the caller's scope: {status result text}.
proc capture {command} {
    sta::redirect_string_begin
    set status [catch {uplevel 1 $command} result]
    set text [sta::redirect_string_end]
    return [list $status $result $text]
}

# Runs a reading command with its output caught. An error, or any warning
# it prints, means something was not read, so the check stops.
proc quiet {check step command} {
    lassign [uplevel 1 [list capture $command]] status result text
    if {$status} {
        abort $check "$step failed: $result"
    }
    set messages [regexp -all -inline -line {^.*(?:Warning|Error|WARNING|ERROR)\y.*$} $text]
    if {[llength $messages]} {
        puts [join [lrange $messages 0 19] \n]
        abort $check "$step printed [llength $messages] warnings or errors"
    }
    return $text
}

proc require_files {check files} {
    foreach file $files {
        if {![file readable $file]} {
            abort $check "missing file $file"
        }
    }
}

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------
proc read_flat_design {check} {
    global corner mode design partition partition_instances parasitics
    global top_netlist partition_netlist top_spef partition_spef repository

    if {$corner ni {slow fast}} {
        abort $check "CORNER must be slow or fast, not $corner"
    }
    if {$mode ni {func shift}} {
        abort $check "MODE must be func or shift, not $mode"
    }
    if {$parasitics ni {spef none}} {
        abort $check "PARASITICS must be spef or none, not $parasitics"
    }
    set sdc $repository/flow/sdc/$design.$mode.sdc
    set libraries [concat [kit_liberty $corner] [list [kit_sram_liberty]]]
    require_files $check [concat $libraries [list $top_netlist $partition_netlist $sdc]]
    if {$parasitics eq "spef"} {
        require_files $check [list $top_spef $partition_spef]
    }

    # The cell views come first, so that their ps and fF are the session's
    # units. Message 1212 is the kit's timing groups on output pins, which the
    # reader skips.
    suppress_msg 1212
    foreach library $libraries {
        if {[catch {read_liberty $library} message]} {
            abort $check "reading $library failed: $message"
        }
    }
    quiet $check "reading the netlists" [list read_verilog $top_netlist]
    quiet $check "reading the netlists" [list read_verilog $partition_netlist]
    quiet $check "linking $design" [list link_design $design]
    foreach instance $partition_instances {
        set cell [get_cells -quiet $instance]
        if {![llength $cell] || [get_property $cell ref_name] ne $partition} {
            abort $check "$instance is not an instance of $partition"
        }
    }

    # Parasitics
    if {$parasitics eq "spef"} {
        quiet $check "reading $top_spef" [list read_spef $top_spef]
        foreach instance $partition_instances {
            quiet $check "reading $partition_spef" [list read_spef -path $instance $partition_spef]
        }
    }

    # The SDC measures the mean clock arrival for the port budgets, which
    # needs the built tree and the parasitics in place.
    set ::clock_tree_built 1
    quiet $check "reading $sdc" [list read_sdc $sdc]
    set_propagated_clock [all_clocks]

    # The SRAM has a typical view only. The partition's SDC derates it, and
    # the top's SDC, written for the partition abstract, does not name it.
    # Both check derates are 1.10, so that setup and hold requirements grow
    # by 10% (OpenSTA scales a hold requirement by the early one).
    set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x128]
    set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeram_256x128]
    set_timing_derate -early 1.10 -cell_check [get_lib_cells */fakeram_256x128]
    set_timing_derate -late  1.10 -cell_check [get_lib_cells */fakeram_256x128]

    if {$mode eq "shift"} {
        hold_clock_gates_open $check
    }
}

# OpenSTA passes no rising edge through an ICG whose SE is held at 1, which
# leaves every register behind it unclocked. In shift the scan flops keep
# scan_en at 1 and the gates' SE pins are held at 0 instead, so that their
# clock arc is timed as in func.
proc hold_clock_gates_open {check} {
    unset_case_analysis [get_ports scan_en]
    set flops [get_cells -hierarchical -quiet -filter "ref_name =~ SDF*"]
    set gates [get_cells -hierarchical -quiet -filter "ref_name =~ ICG*"]
    if {![llength $flops]} {
        abort $check "no scan flop found for shift mode"
    }
    set_case_analysis 1 [get_pins -of_objects $flops -filter "lib_pin_name == SE"]
    if {[llength $gates]} {
        set_case_analysis 0 [get_pins -of_objects $gates -filter "lib_pin_name == SE"]
    }
    puts [format "%-4s  %-34s  %s" INFO "shift mode" \
        "SE held at 1 on [llength $flops] scan flops and at 0 on [llength $gates] clock gates"]
}

# Wire edges from a driver pin or port to its loads.
proc load_count {name} {
    set pin [sta::find_pin $name]
    if {$pin eq "" || $pin eq "NULL"} {
        return -1
    }
    set count 0
    foreach vertex [$pin vertices] {
        if {$vertex eq "NULL"} continue
        set edges [$vertex out_edge_iterator]
        while {[$edges has_next]} {
            if {[[$edges next] role] eq "wire"} {
                incr count
            }
        }
        $edges finish
    }
    return $count
}

# Drivers that the SPEF files left without parasitics. A driver without a
# load (an unused input port) has no wire and is not counted.
proc check_annotation {check} {
    global parasitics
    if {$parasitics eq "none"} {
        item FAIL parasitics "none read, wires are ideal"
        return
    }
    set text [quiet $check "reporting the annotation" {report_parasitic_annotation -report_unannotated}]
    set sections 0
    set missing {}
    set unloaded 0
    set partial 0
    foreach line [split $text \n] {
        if {[regexp {^Found (\d+) unannotated drivers} $line]} {
            set partial 0
            incr sections
        } elseif {[regexp {^Found (\d+) partially unannotated drivers} $line]} {
            set partial 1
            incr sections
        } elseif {[regexp {^\s+(\S+)$} $line -> name]} {
            if {!$partial && [load_count $name] == 0} {
                incr unloaded
            } else {
                lappend missing $name
            }
        } elseif {[string trim $line] ne ""} {
            puts $line
            abort $check "the annotation report was not understood"
        }
    }
    if {$sections != 2} {
        abort $check "the annotation report was not understood"
    }
    item [expr {[llength $missing] ? "FAIL" : "PASS"}] parasitics \
        "[llength $missing] loaded drivers without parasitics, $unloaded unloaded left out"
    if {[llength $missing]} {
        puts [join [lrange $missing 0 19] \n]
    }
}

proc ps {seconds} {
    return [format %.1f [sta::time_sta_ui $seconds]]
}
