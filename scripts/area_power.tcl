# ============================================================================
# area_power.tcl
# Area and power of one partition by unit and cell class
# ============================================================================

# Run under openroad by scripts/area_power, which sets the AREA_POWER_*
# variables.
set script_dir [file dirname [file normalize [info script]]]
set repository [file dirname $script_dir]
source $repository/flow/lib/kit.tcl

set check         area_power
set tolerance_pct 0.5
set top_row       rsic_antenna
set shared_row    (shared)

proc item {verdict label detail} {
    puts [format "%-4s  %-34s  %s" $verdict $label $detail]
    if {$verdict eq "FAIL"} {
        incr ::failures
    }
}
set failures 0

proc abort {message} {
    global check
    puts $message
    puts "FAIL  $check: could not run"
    exit 2
}

set table_lines {}
proc table {lines} {
    foreach line $lines {
        puts "TABLE  $line"
        lappend ::table_lines $line
    }
}

proc plain {name} {
    return [string map {\\ {}} $name]
}

proc read_lines {file} {
    if {![file readable $file]} {
        abort "missing file $file"
    }
    set handle [open $file]
    set text [string trim [read $handle]]
    close $handle
    if {$text eq ""} {
        abort "$file is empty"
    }
    return [split $text \n]
}

foreach name {STAGE COMPARE DB SPEF SDC SAIF WORDS FLOPS KINDS SCOPE MACRO_MW OUT} {
    if {![info exists ::env(AREA_POWER_$name)]} {
        abort "AREA_POWER_$name is not set"
    }
    set setting($name) $::env(AREA_POWER_$name)
}
set out   $setting(OUT)
set stage $setting(STAGE)
if {$stage ni {final clock floorplan}} {
    abort "stage $stage is none of final, clock and floorplan"
}
set with_power [expr {$stage ne "floorplan"}]
set classes {flop hold_mux clock_gate clock_tree sram logic buffer physical}

# ----------------------------------------------------------------------------
# Baseline
# ----------------------------------------------------------------------------
# Release 1.1 is typed in from Run record: partition area and power
# baseline, sections 5 to 7 (routed partition, workload at TT). A file is
# the area_power.csv of an earlier run, with power where that run had it,
# and is read before this run writes its own.
array set base_unit {}
array set base_class {}
if {$setting(COMPARE) eq "release-1.1"} {
    set base_title "release 1.1 (Run record: partition area and power baseline)"
    foreach {unit area mw} {
        u_symbol_store      6281.0  25.92
        u_transform         3388.2  12.58
        u_tap_filter        3208.9  10.52
        u_writeback_queue   1024.6   3.31
        u_reorder            954.0   3.27
        u_beam_power        1319.1   2.13
        u_reconstruct        752.1   2.12
        u_ls_estimate        500.3   1.70
        u_sequence_stepper   316.7   1.01
        u_capture            234.5   0.83
        u_pass_control       173.8   0.51
        u_pass_gate            0.4   0.00
        u_clock_gate           0.5   0.00
        rsic_antenna         250.6   0.82
        (shared)            9883.7   0.66
        all                28288.5  65.38
    } {
        set base_unit($unit) [list $area $mw]
    }
    foreach {class cells area mw} {
        flop          12296   4490.3  16.51
        hold_mux      12162   1126.3   0.10
        clock_gate        2      0.5   0.00
        clock_tree     2416    378.9  16.44
        sram              4   5617.9  23.19
        logic         56448   5849.7   5.87
        buffer         9200    966.0   3.27
        physical     110131   9858.8   0.00
    } {
        set base_class($class) [list $cells $area $mw]
    }
    set base_power 1
} elseif {$setting(COMPARE) ne ""} {
    set base_title $setting(COMPARE)
    set lines [read_lines $setting(COMPARE)]
    set header [split [lindex $lines 0] ,]
    foreach column {unit class cells area_um2} {
        if {$column ni $header} {
            abort "$setting(COMPARE) has no column $column, so it is no area_power.csv"
        }
    }
    set base_power [expr {"total_mw" in $header}]

    # The file leaves out the classes without cells.
    foreach class $classes {
        set base_class($class) {0 0.0 0.0}
    }
    foreach line [lrange $lines 1 end] {
        set fields [split $line ,]
        if {[llength $fields] != [llength $header]} {
            abort "line of $setting(COMPARE) not understood: $line"
        }
        set row [dict create]
        foreach column $header value $fields {
            dict set row $column $value
        }
        set mw [expr {$base_power ? [dict get $row total_mw] : 0.0}]
        if {[dict get $row class] eq "all"} {
            set base_unit([dict get $row unit]) [list [dict get $row area_um2] $mw]
        }
        if {[dict get $row unit] eq "all" && [dict get $row class] ne "all"} {
            set base_class([dict get $row class]) [list [dict get $row cells] [dict get $row area_um2] $mw]
        }
    }
    if {![info exists base_unit(all)]} {
        abort "$setting(COMPARE) has no partition row (unit all, class all)"
    }
}

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------
suppress_message STA 1212
foreach file [kit_liberty typical] {
    read_liberty $file
}

# The timer drops the annotated activity of an output behind a rising_edge
# arc and counts it as zero, which leaves the SRAM read data without
# switching power. The read arc is therefore taken as combinational, in a
# run-time copy of the SRAM's view.
set handle [open [kit_sram_liberty]]
set text [read $handle]
close $handle
set arcs [regexp -all -indices -inline {timing_type\s*:\s*rising_edge\M} $text]
if {![regexp -indices {bus\s*\(\s*rd_out\s*\)} $text bus] ||
    ![regexp -indices -start [lindex $bus 1] {pin\s*\(} $text next] ||
    [llength $arcs] != 1 || [lindex $arcs 0 0] < [lindex $bus 1] || [lindex $arcs 0 0] > [lindex $next 0]} {
    abort "[kit_sram_liberty] does not have one rising_edge arc, that of rd_out"
}
set text [string replace $text {*}[lindex $arcs 0] "timing_type : combinational"]
set sram_liberty $out/[file rootname [file tail [kit_sram_liberty]]].power.lib
set handle [open $sram_liberty w]
puts -nonewline $handle $text
close $handle
read_liberty $sram_liberty
if {[catch {read_db $setting(DB)} message]} {
    abort "reading $setting(DB) failed: $message"
}
set block [ord::get_db_block]
if {$block eq "NULL"} {
    abort "$setting(DB) holds no block"
}

# Placement
set unplaced 0
foreach inst [$block getInsts] {
    if {![$inst isPlaced]} {
        incr unplaced
    }
}
if {$stage eq "floorplan"} {
    item INFO "placement" "$unplaced of [llength [$block getInsts]] instances not placed yet"
} elseif {$unplaced} {
    abort "$unplaced instances of $setting(DB) are not placed"
}

# Parasitics and clocks
switch -- $stage {
    final {
        read_spef $setting(SPEF)
        source $setting(SDC)
        set_propagated_clock [all_clocks]
    }
    clock {
        # The flow's own wire RC before routing: the kit's layer values,
        # clock nets taken as M5.
        source $setting(SDC)
        set_propagated_clock [all_clocks]
        source $kit_dir/setRC.tcl
        set_wire_rc -clock -layer M5
        estimate_parasitics -placement
        item INFO "parasitics" \
            "placement estimate (kit layer RC, clock nets on M5); power is an estimate before routing"
    }
    floorplan {
        source $setting(SDC)
    }
}
set scene [sta::cmd_scene]

# ----------------------------------------------------------------------------
# Activity
# ----------------------------------------------------------------------------
if {$with_power} {
    # The SAIF as Verilator writes it: one INSTANCE or NET opening per line,
    # one net per line, closings alone. Every other line stops the check.
    set scope [split $setting(SCOPE) .]
    set path {}
    set kinds {}
    set duration 0
    set timescale ""
    set activity [dict create]
    foreach line [read_lines $setting(SAIF)] {
        if {[regexp {^\s*(//.*)?$} $line]} continue
        if {[regexp {^\s*\(INSTANCE\s+(\S+)\s*$} $line -> name]} {
            lappend path $name
            lappend kinds instance
        } elseif {[regexp {^\s*\(NET\s*$} $line]} {
            lappend kinds net
        } elseif {[regexp {^\s*\)\s*$} $line]} {
            if {[lindex $kinds end] eq "instance"} {
                set path [lrange $path 0 end-1]
            }
            set kinds [lrange $kinds 0 end-1]
        } elseif {[regexp {^\s*\((\S+)\s+\(T0 (\d+)\)\s*\(T1 (\d+)\)\s*\(TZ \d+\)\s*\(TX \d+\)\s*\(TB \d+\)\s*\(TC (\d+)\)\)\s*$} $line \
                       -> name low high toggles]} {
            if {[lindex $kinds end] ne "net"} {
                abort "SAIF net outside a NET section: $line"
            }
            if {$path eq $scope} {
                dict set activity [plain $name] [list $low $high $toggles]
            }
        } elseif {[regexp {^\s*\(DURATION (\d+)\)\s*$} $line -> duration]} {
        } elseif {[regexp {^\s*\(TIMESCALE (1|10|100)\s*(s|ms|us|ns|ps|fs)\)\s*$} $line -> scale unit]} {
            set timescale [expr {$scale * [dict get {s 1 ms 1e-3 us 1e-6 ns 1e-9 ps 1e-12 fs 1e-15} $unit]}]
        } elseif {[regexp {^\s*(\(SAIFILE|\(SAIFVERSION |\(DIRECTION |\(PROGRAM_NAME |\(DIVIDER |\(VERSION |\(DATE |\(VENDOR |\)$)} $line]} {
        } else {
            abort "SAIF line not understood: $line"
        }
    }
    if {![dict size $activity]} {
        abort "the SAIF holds no net of $setting(SCOPE)"
    }
    if {$duration == 0 || $timescale eq ""} {
        abort "the SAIF has no duration or time scale"
    }
    set seconds [expr {$duration * $timescale}]

    # Each pin takes the toggles and the high time of its net.
    set missing {}
    foreach pin [get_pins -hierarchical *] {
        if {[$pin is_pwr_gnd] || [$pin net] eq "NULL"} continue
        set name [plain [get_full_name [$pin net]]]
        if {![dict exists $activity $name]} {
            lappend missing [get_full_name $pin]
            continue
        }
        lassign [dict get $activity $name] low high toggles
        sta::set_power_pin_activity $pin [expr {$toggles / $seconds}] [expr {double($high) / ($low + $high)}]
    }
    foreach port [get_ports *] {
        if {[get_property $port direction] ne "input"} continue
        set name [plain [get_full_name $port]]
        if {![dict exists $activity $name]} {
            lappend missing $name
            continue
        }
        lassign [dict get $activity $name] low high toggles
        sta::set_power_input_port_activity $port [expr {$toggles / $seconds}] [expr {double($high) / ($low + $high)}]
    }

    # The activity that the power is computed with, whatever was set. The
    # timer gives the pins of an ungated clock net the clock's own activity,
    # which must be the annotated one.
    set pins 0
    set unset {}
    foreach pin [get_pins -hierarchical *] {
        if {[$pin is_pwr_gnd] || [$pin net] eq "NULL"} continue
        incr pins
        lassign [get_property $pin activity] density duty origin
        set name [plain [get_full_name [$pin net]]]
        if {$origin eq "clock" && [dict exists $activity $name]} {
            lassign [dict get $activity $name] low high toggles
            if {abs($density * $seconds - $toggles) <= 0.01 * $toggles && abs($duty - double($high) / ($low + $high)) <= 0.01} continue
        }
        if {$origin ne "user"} {
            lappend unset "[get_full_name $pin] ($origin)"
        }
    }
    set detail "[expr {$pins - [llength $unset]}] of $pins pins, [format %.0f [expr {$seconds * 1e9}]] ns of $setting(SCOPE)"
    if {[llength $missing] || [llength $unset]} {
        item FAIL "activity" "$detail; not annotated: [lrange [concat $missing $unset] 0 4]"
    } else {
        item PASS "activity" $detail
    }
}

# ----------------------------------------------------------------------------
# Cells
# ----------------------------------------------------------------------------
array set cell_kind {}
foreach line [read_lines $setting(KINDS)] {
    lassign [split $line \t] cell kind
    set cell_kind($cell) $kind
}
array set flop_register {}
foreach line [read_lines $setting(FLOPS)] {
    lassign [split $line \t] flop unit register
    set flop_register($flop) [list $unit $register]
}

set micron2 [expr {double([$block getDbUnitsPerMicron]) ** 2}]
array set inst_class {}
array set inst_area {}
array set odb_inst {}
array set master_kind {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set cell [$master getName]
    set name [plain [$inst getName]]
    set odb_inst($name) $inst
    set inst_area($name) [expr {[$master getWidth] * [$master getHeight] / $micron2}]
    if {![info exists master_kind($cell)]} {
        set library_cell [get_lib_cells -quiet */$cell]
        if {[$master isBlock]} {
            set master_kind($cell) sram
        } elseif {[$master getType] in {CORE_SPACER CORE_WELLTAP}} {
            set master_kind($cell) physical
        } elseif {[info exists cell_kind($cell)] && $cell_kind($cell) ne "logic"} {
            set master_kind($cell) $cell_kind($cell)
        } elseif {[llength $library_cell] && [[lindex $library_cell 0] is_buffer]} {
            set master_kind($cell) buffer
        } elseif {[llength $library_cell] && [[lindex $library_cell 0] is_inverter]} {
            set master_kind($cell) inverter
        } elseif {[llength $library_cell]} {
            set master_kind($cell) logic
        } else {
            abort "cell $cell of $name has no Liberty view"
        }
    }
    set kind $master_kind($cell)
    set inst_class($name) [dict get {sram sram physical physical flop flop clock_gate clock_gate
        buffer buffer inverter logic logic logic} $kind]
    if {$kind eq "flop" && ![info exists flop_register($name)]} {
        abort "flop $name is missing from $setting(FLOPS)"
    }
}
set flop_count [llength [lsearch -all -exact [array get inst_class] flop]]
if {$flop_count != [array size flop_register]} {
    abort "the database holds $flop_count flops and the netlist [array size flop_register]"
}

proc kind_of {inst} {
    return $::master_kind([[$inst getMaster] getName])
}

proc output_nets {inst} {
    set nets {}
    foreach term [$inst getITerms] {
        if {[$term isOutputSignal] && [$term getNet] ne "NULL"} {
            lappend nets [$term getNet]
        }
    }
    return $nets
}

proc driver_of {net} {
    foreach term [$net getITerms] {
        if {[$term isOutputSignal]} {
            return [$term getInst]
        }
    }
    return ""
}

# Clock network: every net reached from a clock source through buffers,
# inverters and clock gates. The load cells of the tree hang on its nets
# with their outputs open. Each net keeps the number of gates above it and
# the nearest of them, and so does each flop and SRAM clock pin.
set queue {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        set term [$block findBTerm [plain [get_full_name $source]]]
        if {$term eq "NULL" || [$term getNet] eq "NULL"} {
            abort "clock source [get_full_name $source] is no port of the database"
        }
        lappend queue [list [$term getNet] 0 ""]
    }
}
array set clock_net {}
array set gate_depth {}
array set sink_gate {}
set other_on_clock 0
set tree_cells 0
while {[llength $queue]} {
    lassign [lindex $queue 0] net depth gate
    set queue [lrange $queue 1 end]
    if {[info exists clock_net([$net getName])]} continue
    set clock_net([$net getName]) 1
    foreach term [$net getITerms] {
        if {![$term isInputSignal]} continue
        set inst [$term getInst]
        set name [plain [$inst getName]]
        set below [list $depth $gate]
        switch -- [kind_of $inst] {
            flop - sram {
                set sink_gate($name) $below
                continue
            }
            clock_gate {
                set inst_class($name) clock_gate
                set gate_depth($name) [expr {$depth + 1}]
                set below [list $gate_depth($name) $name]
            }
            buffer - inverter {
                set inst_class($name) clock_tree
                incr tree_cells
            }
            default {
                set inst_class($name) clock_tree
                incr other_on_clock
            }
        }
        foreach output [output_nets $inst] {
            lappend queue [list $output {*}$below]
        }
    }
}
if {$other_on_clock} {
    item INFO "clock network" "$other_on_clock logic cells on clock nets, counted with the tree"
}
if {$with_power && $tree_cells == 0} {
    abort "$setting(DB) has no clock tree: no buffer or inverter on the clock nets"
}

# Gates that hang on the clock pin with no gate above them are the
# partition's own (slot and pass gates), and every gate below one is a
# register gate.
foreach {name class} [array get inst_class] {
    if {$class eq "clock_gate" && ![info exists gate_depth($name)]} {
        abort "clock gate $name is on no clock net"
    }
}
set pin_gates {}
foreach {name depth} [array get gate_depth] {
    if {$depth == 1} {
        lappend pin_gates $name
    }
}
set pin_gates [lsort $pin_gates]
array set sink_depths {}
foreach {name entry} [array get sink_gate] {
    incr sink_depths([list $inst_class($name) [lindex $entry 0]])
}
set depth_detail {}
foreach key [lsort [array names sink_depths]] {
    lappend depth_detail "[lindex $key 0] [lindex $key 1]: $sink_depths($key)"
}
item INFO "clock gates" "[array size gate_depth] gates, [llength $pin_gates] at the clock pin ([join $pin_gates {, }])"
item INFO "gate depth" "clock pins by gates above them: [join $depth_detail {, }]"

# Hold muxes are sought for the flops that synthesis mapped with an enable
# ($_DFFE_, $_SDFFE_, $_SDFFCE_). The mux is the cell that drives D, through
# data buffers, when it takes the flop's own output back in. Where the logic
# mapper split the mux, it is that cell and the one before it that takes
# the output back. The output may come through up to two buffers or
# inverters.
proc feeds_back {net output} {
    for {set step 0} {$step < 3} {incr step} {
        if {$net eq $output} {
            return 1
        }
        set driver [driver_of $net]
        if {$driver eq "" || [kind_of $driver] ni {buffer inverter}} {
            return 0
        }
        set net [[$driver findITerm A] getNet]
    }
    return 0
}

proc takes_back {inst output} {
    if {[kind_of $inst] ni {logic inverter}} {
        return 0
    }
    foreach term [$inst getITerms] {
        if {[$term isInputSignal] && [$term getNet] ne "NULL" && [feeds_back [$term getNet] $output]} {
            return 1
        }
    }
    return 0
}

array set mux_of {}
set enable_flops 0
set split_muxes 0
foreach inst [$block getInsts] {
    set name [plain [$inst getName]]
    if {[kind_of $inst] ne "flop" || ![regexp {\$_S?DFFC?E_} $name]} continue
    incr enable_flops
    set output [[$inst findITerm QN] getNet]
    set driver [driver_of [[$inst findITerm D] getNet]]
    while {$driver ne "" && [kind_of $driver] eq "buffer" && $inst_class([plain [$driver getName]]) eq "buffer"} {
        set driver [driver_of [[$driver findITerm A] getNet]]
    }
    if {$driver eq "" || $output eq "NULL" || [kind_of $driver] ni {logic inverter}} continue
    if {[takes_back $driver $output]} {
        set mux_of($name) [list [plain [$driver getName]]]
        continue
    }
    foreach term [$driver getITerms] {
        if {![$term isInputSignal] || [$term getNet] eq "NULL"} continue
        set before [driver_of [$term getNet]]
        if {$before ne "" && [takes_back $before $output]} {
            set mux_of($name) [list [plain [$driver getName]] [plain [$before getName]]]
            incr split_muxes
            break
        }
    }
}
foreach {flop muxes} [array get mux_of] {
    foreach mux $muxes {
        set inst_class($mux) hold_mux
    }
}
item INFO "hold muxes" "found for [array size mux_of] of $enable_flops flops with an enable, $split_muxes of them in two cells"

# ----------------------------------------------------------------------------
# Units
# ----------------------------------------------------------------------------
# A cell belongs to the unit that its name begins with. Registers and
# synthesis cells without one are the partition's own (rsic_antenna). Cells
# that the flow added at the top go to the unit that holds more than half
# of the cells that they drive, followed through other such cells. A cell
# that drives only ports goes with its driver, and one without a majority
# to (shared).
array set inst_unit {}
array set attributed {}
foreach inst [$block getInsts] {
    set name [plain [$inst getName]]
    if {[regexp {^([^/]+)/} $name -> unit]} {
        set inst_unit($name) $unit
    } elseif {$inst_class($name) eq "flop" || [regexp {^_\d+_$} $name]} {
        set inst_unit($name) $top_row
    } elseif {$inst_class($name) eq "physical"} {
        set inst_unit($name) $shared_row
    }
}

array set sinks_memo {}
proc sink_units {inst} {
    set name [plain [$inst getName]]
    if {[info exists ::sinks_memo($name)]} {
        return $::sinks_memo($name)
    }
    set ::sinks_memo($name) {}
    set counts [dict create]
    foreach net [output_nets $inst] {
        foreach term [$net getITerms] {
            if {![$term isInputSignal]} continue
            set sink [$term getInst]
            set sink_name [plain [$sink getName]]
            if {[info exists ::inst_unit($sink_name)] && ![info exists ::attributed($sink_name)]} {
                dict incr counts $::inst_unit($sink_name)
            } else {
                dict for {unit count} [sink_units $sink] {
                    dict incr counts $unit $count
                }
            }
        }
    }
    set ::sinks_memo($name) $counts
    return $counts
}

proc majority {counts} {
    set total 0
    dict for {unit count} $counts {
        incr total $count
    }
    dict for {unit count} $counts {
        if {2 * $count > $total} {
            return $unit
        }
    }
    return ""
}

proc attribute {inst} {
    set name [plain [$inst getName]]
    if {[info exists ::inst_unit($name)]} {
        return $::inst_unit($name)
    }
    set counts [sink_units $inst]
    if {[dict size $counts]} {
        set unit [majority $counts]
        set ::attributed($name) fanout
    } else {
        set unit ""
        foreach term [$inst getITerms] {
            if {[$term isInputSignal] && [$term getNet] ne "NULL"} {
                set driver [driver_of [$term getNet]]
                if {$driver ne ""} {
                    set unit [attribute $driver]
                }
                break
            }
        }
        set ::attributed($name) driver
    }
    if {$unit eq ""} {
        set unit $::shared_row
    }
    set ::inst_unit($name) $unit
    return $unit
}

foreach inst [$block getInsts] {
    attribute $inst
}
set by_fanout [llength [lsearch -all -exact [array get attributed] fanout]]
set by_driver [llength [lsearch -all -exact [array get attributed] driver]]
item INFO "units" "[llength [lsort -unique [lmap {name unit} [array get inst_unit] {set unit}]]] rows;\
                   $by_fanout top-level flow cells placed by what they drive, $by_driver by their driver"

# ----------------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------------
# The floorplan form has no activity, so its power fields stay zero and
# are never printed.
set macro_watts [expr {$setting(MACRO_MW) / 1000.0}]
array set inst_power {}
foreach inst [sta::network_leaf_instances] {
    set name [plain [get_full_name $inst]]
    if {![info exists inst_class($name)]} {
        abort "instance $name of the timer is not in the database"
    }
    if {$with_power} {
        set inst_power($name) [sta::instance_power $inst $scene]
    } else {
        set inst_power($name) {0.0 0.0 0.0 0.0}
    }
}
if {[array size inst_power] != [array size inst_class]} {
    abort "the timer holds [array size inst_power] instances and the database [array size inst_class]"
}
if {$with_power} {
    set design_power [sta::design_power $scene]
    if {[llength $design_power] != 24} {
        abort "design_power returned [llength $design_power] figures, 24 expected"
    }
    lassign $design_power design_internal design_switching design_leakage design_total
}
set design_area [expr {[rsz::design_area] * 1e12}]

# ----------------------------------------------------------------------------
# Sums
# ----------------------------------------------------------------------------
array set sum {}
foreach {name class} [array get inst_class] {
    set unit $inst_unit($name)
    lassign $inst_power($name) internal switching leakage total
    set added [expr {$class eq "sram" ? $macro_watts : 0.0}]
    set hold [expr {$class eq "buffer" && [regexp {(^|/)hold[0-9]+$} $name]}]
    foreach key [list [list $unit $class] [list all $class] [list $unit all] {all all}] {
        foreach {field value} [list cells 1 area $inst_area($name) internal $internal switching $switching \
                                   leakage $leakage total [expr {$total + $added}] added $added \
                                   hold_cells $hold hold_area [expr {$hold * $inst_area($name)}] \
                                   hold_total [expr {$hold * $total}]] {
            if {![info exists sum($key,$field)]} {
                set sum($key,$field) 0
            }
            set sum($key,$field) [expr {$sum($key,$field) + $value}]
        }
    }
}
proc total {unit class field} {
    if {[info exists ::sum([list $unit $class],$field)]} {
        return $::sum([list $unit $class],$field)
    }
    return 0
}

# Totals against the design's own figures
set spacer_area 0.0
foreach {name class} [array get inst_class] {
    if {[[$odb_inst($name) getMaster] getType] eq "CORE_SPACER"} {
        set spacer_area [expr {$spacer_area + $inst_area($name)}]
    }
}
set liberty_total [expr {[total all all total] - [total all all added]}]
set sums [list "area, without fill and decap" [expr {[total all all area] - $spacer_area}] $design_area um2]
if {$with_power} {
    lappend sums "power, Liberty" [expr {$liberty_total * 1e3}] [expr {$design_total * 1e3}] mW
}
foreach {label ours theirs unit_name} $sums {
    set error [expr {$theirs == 0 ? 100.0 : abs($ours - $theirs) / $theirs * 100}]
    set detail [format "%.3f %s in the table, %.3f %s for the design, %.3f%%" $ours $unit_name $theirs $unit_name $error]
    item [expr {$error <= $tolerance_pct ? "PASS" : "FAIL"}] "sum $label" $detail
}
if {$with_power} {
    item INFO "power with SRAM addition" [format "%.2f mW (Liberty %.2f mW, %d SRAMs at %s mW added)" \
        [expr {[total all all total] * 1e3}] [expr {$liberty_total * 1e3}] [total all sram cells] $setting(MACRO_MW)]
}

# ----------------------------------------------------------------------------
# Registers
# ----------------------------------------------------------------------------
if {$with_power} {
    set word_lines [read_lines $setting(WORDS)]
    if {![regexp {^cycles\t(\d+)$} [lindex $word_lines 0] -> cycles] || $cycles == 0} {
        abort "$setting(WORDS) does not begin with its cycle count"
    }
    array set changes {}
    foreach line [lrange $word_lines 1 end] {
        if {![regexp {^([^\t]+)\t([^\t]+)\t(\d+)\t(\d+)$} $line -> unit register bits count]} {
            abort "line of $setting(WORDS) not understood: $line"
        }
        set changes([list $unit $register]) [list $bits $count]
    }

    array set registers {}
    foreach {flop key} [array get flop_register] {
        set output [[$odb_inst($flop) findITerm QN] getNet]
        set toggles 0
        if {$output ne "NULL" && [dict exists $activity [plain [$output getName]]]} {
            set toggles [lindex [dict get $activity [plain [$output getName]]] 2]
        }
        set muxes [expr {[info exists mux_of($flop)] ? $mux_of($flop) : {}}]
        set power [lindex $inst_power($flop) 3]
        set area $inst_area($flop)
        foreach mux $muxes {
            set power [expr {$power + [lindex $inst_power($mux) 3]}]
            set area [expr {$area + $inst_area($mux)}]
        }
        if {![info exists registers($key)]} {
            set registers($key) [dict create bits 0 enabled 0 mux_cells 0 area 0.0 power 0.0 toggles 0 peak 0]
        }
        dict incr registers($key) bits
        dict incr registers($key) enabled [expr {[llength $muxes] > 0}]
        dict incr registers($key) mux_cells [llength $muxes]
        dict incr registers($key) toggles $toggles
        dict set registers($key) area [expr {[dict get $registers($key) area] + $area}]
        dict set registers($key) power [expr {[dict get $registers($key) power] + $power}]
        dict set registers($key) peak [expr {max([dict get $registers($key) peak], $toggles)}]
    }
    set unmatched 0
    foreach key [array names registers] {
        if {![info exists changes($key)] || [lindex $changes($key) 0] != [dict get $registers($key) bits]} {
            incr unmatched
        }
    }
    if {$unmatched || [array size changes] != [array size registers]} {
        item FAIL "register counts" "$unmatched of [array size registers] registers without a matching count in $setting(WORDS)"
    } else {
        item PASS "register counts" "[array size registers] registers, $cycles cycles"
    }
}

# ----------------------------------------------------------------------------
# Clock gates and hold muxes
# ----------------------------------------------------------------------------
# A flop counts as gated when its nearest gate is a register gate.
proc dict_value {entry key} {
    return [expr {[dict exists $entry $key] ? [dict get $entry $key] : 0}]
}

array set gating {}
array set gate_sinks {}
foreach {name class} [array get inst_class] {
    set unit $inst_unit($name)
    if {$class eq "clock_gate"} {
        set kind [expr {$gate_depth($name) == 1 ? "pin" : "register"}]
        dict incr gating($unit) ${kind}_gates
        dict set gating($unit) ${kind}_area [expr {[dict_value $gating($unit) ${kind}_area] + $inst_area($name)}]
    } elseif {$class eq "flop"} {
        dict incr gating($unit) flops
        dict incr gating($unit) muxed [info exists mux_of($name)]
        if {[info exists sink_gate($name)]} {
            set gate [lindex $sink_gate($name) 1]
            if {$gate ne ""} {
                dict incr gate_sinks($gate) flops
            }
            if {$gate ne "" && $gate_depth($gate) > 1} {
                dict incr gating($unit) gated
            }
        }
    } elseif {$class eq "sram" && [info exists sink_gate($name)] && [lindex $sink_gate($name) 1] ne ""} {
        dict incr gate_sinks([lindex $sink_gate($name) 1]) srams
    }
}
set gated_flops 0
foreach unit [array names gating] {
    incr gated_flops [dict_value $gating($unit) gated]
}
item INFO "register gates" "[expr {[array size gate_depth] - [llength $pin_gates]}] gates below the clock-pin gates,\
                            $gated_flops flops behind them"

# ----------------------------------------------------------------------------
# Files
# ----------------------------------------------------------------------------
proc mw {watts} {
    return [format %.4f [expr {$watts * 1e3}]]
}

set row_units [lsort -unique [lmap {name unit} [array get inst_unit] {set unit}]]
set handle [open $out/area_power.csv w]
if {$with_power} {
    puts $handle "unit,class,cells,area_um2,internal_mw,switching_mw,leakage_mw,sram_added_mw,total_mw"
} else {
    puts $handle "unit,class,cells,area_um2"
}
foreach unit [concat $row_units all] {
    foreach class [concat $classes all] {
        if {[total $unit $class cells] == 0} continue
        set fields [list $unit $class [total $unit $class cells] [format %.3f [total $unit $class area]]]
        if {$with_power} {
            lappend fields [mw [total $unit $class internal]] [mw [total $unit $class switching]] \
                [mw [total $unit $class leakage]] [mw [total $unit $class added]] [mw [total $unit $class total]]
        }
        puts $handle [join $fields ,]
    }
}
close $handle

if {$with_power} {
    set handle [open $out/registers.csv w]
    puts $handle "unit,register,bits,bits_with_hold_mux,hold_mux_cells,area_um2,power_mw,toggles_per_bit_cycle,peak_bit_toggles_per_cycle,changed_cycle_fraction"
    foreach key [lsort [array names registers]] {
        lassign $key unit name
        set entry $registers($key)
        set bits [dict get $entry bits]
        set changed [expr {[info exists changes($key)] ? double([lindex $changes($key) 1]) / $cycles : -1}]
        puts $handle [join [list $unit \"$name\" $bits [dict get $entry enabled] [dict get $entry mux_cells] [format %.3f [dict get $entry area]] \
            [mw [dict get $entry power]] [format %.4f [expr {double([dict get $entry toggles]) / $bits / $cycles}]] \
            [format %.4f [expr {double([dict get $entry peak]) / $cycles}]] [format %.4f $changed]] ,]
    }
    close $handle
}

set handle [open $out/instances.csv w]
if {$with_power} {
    puts $handle "instance,cell,unit,class,placed_by,area_um2,internal_mw,switching_mw,leakage_mw,total_mw"
} else {
    puts $handle "instance,cell,unit,class,placed_by,area_um2"
}
foreach name [lsort [array names inst_class]] {
    set placed [expr {[info exists attributed($name)] ? $attributed($name) : "name"}]
    set fields [list \"$name\" [[$odb_inst($name) getMaster] getName] $inst_unit($name) $inst_class($name) \
        $placed [format %.4f $inst_area($name)]]
    if {$with_power} {
        lassign $inst_power($name) internal switching leakage total
        lappend fields [mw $internal] [mw $switching] [mw $leakage] [mw $total]
    }
    puts $handle [join $fields ,]
}
close $handle

set handle [open $out/gates.csv w]
puts $handle "gate,cell,unit,kind,depth,flops,srams,area_um2"
foreach name [lsort [array names gate_depth]] {
    set sinks [expr {[info exists gate_sinks($name)] ? $gate_sinks($name) : {}}]
    puts $handle [join [list \"$name\" [[$odb_inst($name) getMaster] getName] $inst_unit($name) \
        [expr {$gate_depth($name) == 1 ? "pin" : "register"}] $gate_depth($name) [dict_value $sinks flops] \
        [dict_value $sinks srams] [format %.4f $inst_area($name)]] ,]
}
close $handle

# ----------------------------------------------------------------------------
# Tables
# ----------------------------------------------------------------------------
# Unit by class, with the classes grouped into storage (flops and hold
# muxes), clock (gates and tree), SRAM, logic, buffers and physical.
set groups {storage {flop hold_mux} clock {clock_gate clock_tree} sram sram logic logic buffers buffer physical physical}
proc group_total {unit members field} {
    set value 0.0
    foreach class $members {
        set value [expr {$value + [total $unit $class $field]}]
    }
    return $value
}
set order_field [expr {$with_power ? "total" : "area"}]
set ordered {}
foreach unit $row_units {
    if {$unit ni [list $top_row $shared_row]} {
        lappend ordered [list $unit [total $unit all $order_field]]
    }
}
set ordered [lmap entry [lsort -real -decreasing -index 1 $ordered] {lindex $entry 0}]
lappend ordered $top_row $shared_row

set quantities {area "Area (um2)" 1.0 1}
if {$stage eq "clock"} {
    lappend quantities total "Power (mW), estimate before routing" 1e3 2
} elseif {$with_power} {
    lappend quantities total "Power (mW)" 1e3 2
}
foreach {field title scale digits} $quantities {
    set rule "[string repeat = 20] [string repeat "[string repeat = 9] " 7]"
    set rule [string trimright $rule]
    table [list "" $title "" $rule]
    table [list [format "%-20s %9s %9s %9s %9s %9s %9s %9s" Unit Storage Clock SRAM Logic Buffers Physical Total] $rule]
    foreach unit [concat $ordered all] {
        set values {}
        foreach {group members} $groups {
            lappend values [format %.${digits}f [expr {[group_total $unit $members $field] * $scale}]]
        }
        lappend values [format %.${digits}f [expr {[total $unit all $field] * $scale}]]
        table [list [format "%-20s %9s %9s %9s %9s %9s %9s %9s" [expr {$unit eq "all" ? "Partition" : $unit}] {*}$values]]
    }
    table [list $rule]
}

if {$with_power} {
    set rule "[string repeat = 22] [string repeat = 8] [string repeat = 10] [string repeat = 10]"
    table [list "" "Class detail" "" $rule [format "%-22s %8s %10s %10s" Class Cells "Area (um2)" "Power (mW)"] $rule]
    foreach class $classes {
        table [list [format "%-22s %8d %10.1f %10.2f" $class [total all $class cells] [total all $class area] \
            [expr {[total all $class total] * 1e3}]]]
    }
    table [list [format "%-22s %8d %10.1f %10.2f" "of which hold buffers" [total all buffer hold_cells] \
        [total all buffer hold_area] [expr {[total all buffer hold_total] * 1e3}]] $rule]
} else {
    set rule "[string repeat = 22] [string repeat = 8] [string repeat = 10]"
    table [list "" "Class detail" "" $rule [format "%-22s %8s %10s" Class Cells "Area (um2)"] $rule]
    foreach class $classes {
        table [list [format "%-22s %8d %10.1f" $class [total all $class cells] [total all $class area]]]
    }
    table [list [format "%-22s %8d %10.1f" "of which hold buffers" [total all buffer hold_cells] \
        [total all buffer hold_area]] $rule]
}

# Clock gates, the flops behind register gates and the hold muxes left
set columns {Flops Gated Enabled "Pin gate" um2 "Reg gate" um2 "Hold mux" um2}
set rule [string trimright "[string repeat = 20] [string repeat "[string repeat = 9] " [llength $columns]]"]
table [list "" "Clock gates and hold muxes" "" $rule [format "%-20s[string repeat " %9s" [llength $columns]]" Unit {*}$columns] $rule]
foreach unit [concat $ordered all] {
    if {$unit eq "all"} {
        set entry [dict create]
        foreach name [array names gating] {
            dict for {key value} $gating($name) {
                dict set entry $key [expr {[dict_value $entry $key] + $value}]
            }
        }
    } elseif {[info exists gating($unit)]} {
        set entry $gating($unit)
    } else {
        set entry [dict create]
    }
    set values [list [dict_value $entry flops] [dict_value $entry gated] [dict_value $entry muxed] \
        [dict_value $entry pin_gates] [format %.1f [dict_value $entry pin_area]] \
        [dict_value $entry register_gates] [format %.1f [dict_value $entry register_area]] \
        [total $unit hold_mux cells] [format %.1f [total $unit hold_mux area]]]
    if {[lsearch -not -regexp $values {^0(\.0)?$}] < 0} continue
    table [list [format "%-20s[string repeat " %9s" [llength $columns]]" [expr {$unit eq "all" ? "Partition" : $unit}] {*}$values]]
}
table [list $rule]

# Share of cycles that each gate is open
# A gate passes one rising edge in each cycle that it is open, so its share
# of the run is the rising edges of its output net, half the net's toggles,
# over the cycles of the run. The copies of one register gate that the
# clock tree makes (u_cell_leafN) share its enable, so a gate's share is
# read on each copy and the copies' spread is given. A gate whose output
# net has no activity, a share above 1, or copies that differ by more than
# one cycle in a thousand fail the item. Flops counts the flops whose
# nearest gate is the gate or one of its copies.
if {$with_power} {
    array set gate_share {}
    array set gate_flops {}
    array set gate_unit {}
    array set gate_copies {}
    set unread {}
    set bad {}
    foreach {name class} [array get inst_class] {
        if {$class ne "clock_gate"} continue
        set iterm [$odb_inst($name) findITerm GCLK]
        set net [expr {$iterm eq "NULL" ? "NULL" : [$iterm getNet]}]
        if {$net eq "NULL" || ![dict exists $activity [plain [$net getName]]]} {
            lappend unread $name
            continue
        }
        set share [expr {[lindex [dict get $activity [plain [$net getName]]] 2] / 2.0 / $cycles}]
        if {$share > 1.0 + 1.0 / $cycles} {
            lappend bad [format "%s %.4f" $name $share]
        }
        set gate [regsub {_leaf\d+$} $name ""]
        lappend gate_share($gate) $share
        incr gate_copies($gate)
        set gate_unit($gate) $inst_unit($name)
        set flops [expr {[info exists gate_sinks($name)] ? [dict_value $gate_sinks($name) flops] : 0}]
        set gate_flops($gate) [expr {([info exists gate_flops($gate)] ? $gate_flops($gate) : 0) + $flops}]
    }
    foreach gate [array names gate_share] {
        set shares [lsort -real $gate_share($gate)]
        if {[lindex $shares end] - [lindex $shares 0] > 0.001} {
            lappend bad [format "%s copies %.4f to %.4f" $gate [lindex $shares 0] [lindex $shares end]]
        }
    }
    set detail "[array size gate_share] gates, [llength [lsearch -all -exact [array get inst_class] clock_gate]] cells, $cycles cycles"
    if {[llength $unread] || [llength $bad] || ![array size gate_share]} {
        item FAIL "gate open share" "$detail; no activity: [lrange $unread 0 4] ([llength $unread]); wrong: [lrange $bad 0 4] ([llength $bad])"
    } else {
        item PASS "gate open share" $detail
    }

    # By unit: gates, copies, flops behind them, and the share of cycles open
    # over the unit's gates (least, flop-weighted mean, most)
    set rule "[string repeat = 20] [string repeat = 7] [string repeat = 7] [string repeat = 7] [string repeat = 8] [string repeat = 8] [string repeat = 8]"
    table [list "" "Share of cycles that the gates are open, workload" "" $rule \
        [format "%-20s %7s %7s %7s %8s %8s %8s" Unit Gates Copies Flops Least Mean Most] $rule]
    array set by_unit {}
    foreach gate [array names gate_share] {
        lappend by_unit($gate_unit($gate)) $gate
    }
    set all_flops 0
    set all_weighted 0.0
    foreach unit [concat $ordered [lsort [array names by_unit]]] {
        if {![info exists by_unit($unit)] || [info exists shown($unit)]} continue
        set shown($unit) 1
        set copies 0
        set flops 0
        set weighted 0.0
        set shares {}
        foreach gate $by_unit($unit) {
            set share [lindex $gate_share($gate) 0]
            lappend shares $share
            incr copies $gate_copies($gate)
            incr flops $gate_flops($gate)
            set weighted [expr {$weighted + $share * $gate_flops($gate)}]
        }
        set shares [lsort -real $shares]
        incr all_flops $flops
        set all_weighted [expr {$all_weighted + $weighted}]
        table [list [format "%-20s %7d %7d %7d %8.3f %8s %8.3f" $unit [llength $by_unit($unit)] $copies $flops \
            [lindex $shares 0] [expr {$flops ? [format %.3f [expr {$weighted / $flops}]] : "--"}] [lindex $shares end]]]
    }
    table [list $rule [format "%-20s %7d %7d %7d %8s %8.3f %8s" Partition [array size gate_share] \
        [llength [lsearch -all -exact [array get inst_class] clock_gate]] $all_flops "" \
        [expr {$all_flops ? $all_weighted / $all_flops : 0.0}] ""] $rule]

    # Each gate
    set rule "[string repeat = 56] [string repeat = 7] [string repeat = 7] [string repeat = 8]"
    table [list "" "Share of cycles that each gate is open, workload" "" $rule \
        [format "%-56s %7s %7s %8s" Gate Copies Flops Open] $rule]
    foreach gate [lsort [array names gate_share]] {
        table [list [format "%-56s %7d %7d %8.3f" $gate $gate_copies($gate) $gate_flops($gate) [lindex $gate_share($gate) 0]]]
    }
    table [list $rule]
}

# Stored bits and the registers that change in most cycles
if {$with_power} {
    set handle [open [kit_sram_liberty]]
    set text [read $handle]
    close $handle
    if {![regexp {address_width\s*:\s*(\d+)} $text -> address_bits] || ![regexp {word_width\s*:\s*(\d+)} $text -> word_bits]} {
        abort "the SRAM Liberty view has no address or word width"
    }
    set sram_bits [expr {(1 << $address_bits) * $word_bits}]
    set rule "[string repeat = 20] [string repeat = 9] [string repeat = 9] [string repeat = 9] [string repeat = 9] [string repeat = 9]"
    table [list "" "Stored bits" "" $rule [format "%-20s %9s %9s %9s %9s %9s" Unit Flops Enabled "SRAM bits" Registers "Over 90%"] $rule]
    foreach unit [concat $ordered all] {
        set flops 0
        set enabled 0
        set count 0
        set busy 0
        foreach key [array names registers] {
            if {$unit ne "all" && [lindex $key 0] ne $unit} continue
            incr flops [dict get $registers($key) bits]
            incr enabled [dict get $registers($key) enabled]
            incr count
            if {[info exists changes($key)] && [lindex $changes($key) 1] > 0.9 * $cycles} {
                incr busy
            }
        }
        if {$flops == 0 && [total $unit sram cells] == 0} continue
        table [list [format "%-20s %9d %9d %9d %9d %9d" [expr {$unit eq "all" ? "Partition" : $unit}] $flops $enabled \
            [expr {[total $unit sram cells] * $sram_bits}] $count $busy]]
    }
    table [list $rule]

    # Registers that change in at least three quarters of the cycles
    set rule "[string repeat = 18] [string repeat = 34] [string repeat = 5] [string repeat = 7] [string repeat = 8] [string repeat = 8] [string repeat = 8]"
    table [list "" "Registers that change in at least three quarters of the cycles" "" $rule \
        [format "%-18s %-34s %5s %7s %8s %8s %8s" Unit Register Bits Enabled Toggles Peak Changed] $rule]
    set rows {}
    foreach key [array names registers] {
        if {[info exists changes($key)] && [lindex $changes($key) 1] >= 0.75 * $cycles} {
            lappend rows [list $key [expr {double([lindex $changes($key) 1]) / $cycles}]]
        }
    }
    foreach row [lsort -real -decreasing -index 1 $rows] {
        lassign $row key changed
        set entry $registers($key)
        set bits [dict get $entry bits]
        table [list [format "%-18s %-34s %5d %7d %8.3f %8.3f %8.3f" {*}$key $bits [dict get $entry enabled] \
            [expr {double([dict get $entry toggles]) / $bits / $cycles}] [expr {double([dict get $entry peak]) / $cycles}] $changed]]
    }
    table [list $rule]

    set rule "[string repeat = 18] [string repeat = 34] [string repeat = 5] [string repeat = 8] [string repeat = 8] [string repeat = 8]"
    table [list "" "Registers by power, five a unit" "" $rule \
        [format "%-18s %-34s %5s %8s %8s %8s" Unit Register Bits mW Toggles Changed] $rule]
    foreach unit $ordered {
        set rows {}
        foreach key [array names registers] {
            if {[lindex $key 0] eq $unit} {
                lappend rows [list $key [dict get $registers($key) power]]
            }
        }
        foreach row [lrange [lsort -real -decreasing -index 1 $rows] 0 4] {
            set key [lindex $row 0]
            set entry $registers($key)
            set bits [dict get $entry bits]
            set changed [expr {[info exists changes($key)] ? double([lindex $changes($key) 1]) / $cycles : -1}]
            table [list [format "%-18s %-34s %5d %8.3f %8.3f %8.3f" $unit [lindex $key 1] $bits [expr {[lindex $row 1] * 1e3}] \
                [expr {double([dict get $entry toggles]) / $bits / $cycles}] $changed]]
        }
    }
    table [list $rule]
}

# ----------------------------------------------------------------------------
# Comparison
# ----------------------------------------------------------------------------
proc figure {value digits} {
    if {$value eq "-"} {
        return -
    }
    return [format %.${digits}f $value]
}

proc change {base now digits} {
    if {$base eq "-" || $now eq "-"} {
        return -
    }
    set difference [format %+.${digits}f [expr {$now - $base}]]
    if {$difference == 0} {
        set difference [format %+.${digits}f 0]
    }
    return $difference
}

if {$setting(COMPARE) ne ""} {
    set both_power [expr {$with_power && $base_power}]
    set columns {"Area base" Area Change}
    if {$both_power} {
        lappend columns "mW base" mW Change
    }
    set rule [string trimright "[string repeat = 20] [string repeat "[string repeat = 10] " [llength $columns]]"]
    set line_format "%-20s[string repeat " %10s" [llength $columns]]"
    table [list "" "Against $base_title" "" $rule [format $line_format Unit {*}$columns] $rule]
    set units $ordered
    foreach unit [lsort [array names base_unit]] {
        if {$unit ni $units && $unit ne "all"} {
            lappend units $unit
        }
    }
    foreach unit [concat $units all] {
        lassign {- - - -} area_base mw_base area_now mw_now
        if {[info exists base_unit($unit)]} {
            lassign $base_unit($unit) area_base mw_base
        }
        if {[total $unit all cells]} {
            set area_now [total $unit all area]
            set mw_now [expr {[total $unit all total] * 1e3}]
        }
        set values [list [figure $area_base 1] [figure $area_now 1] [change $area_base $area_now 1]]
        if {$both_power} {
            lappend values [figure $mw_base 2] [figure $mw_now 2] [change $mw_base $mw_now 2]
        }
        table [list [format $line_format [expr {$unit eq "all" ? "Partition" : $unit}] {*}$values]]
    }
    table [list $rule]

    set columns {"Cells base" Cells "Area base" Area}
    if {$both_power} {
        lappend columns "mW base" mW
    }
    set rule [string trimright "[string repeat = 22] [string repeat "[string repeat = 10] " [llength $columns]]"]
    set line_format "%-22s[string repeat " %10s" [llength $columns]]"
    table [list "" "Class detail against $base_title" "" $rule [format $line_format Class {*}$columns] $rule]
    foreach class $classes {
        lassign {- - -} cells_base area_base mw_base
        if {[info exists base_class($class)]} {
            lassign $base_class($class) cells_base area_base mw_base
        }
        set values [list $cells_base [total all $class cells] [figure $area_base 1] [figure [total all $class area] 1]]
        if {$both_power} {
            lappend values [figure $mw_base 2] [figure [expr {[total all $class total] * 1e3}] 2]
        }
        table [list [format $line_format $class {*}$values]]
    }
    table [list $rule]
}

set handle [open $out/tables.txt w]
puts $handle [join $table_lines \n]
close $handle

puts "END  $check"
exit [expr {$failures ? 1 : 0}]
