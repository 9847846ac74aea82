# ============================================================================
# check_targets.tcl
# Utilization, channels, SLVT share and hold-buffer area
# ============================================================================

# Run under openroad. PARTITION_DB and TOP_DB name the routed databases of
# the two levels (default build/LEVEL/final.odb); either may be "none" to
# check one level alone, which fails the check. PARTITION_SPEF names the
# partition's parasitics (default build/rsic_antenna/final.spef).
# SRAM_OFFSET_WINDOW ("LOW HIGH" in ps) narrows the SRAM clock window, to
# show the check failing; it cannot widen it.
set script_dir [file dirname [file normalize [info script]]]
set repository [file dirname $script_dir]
source $repository/flow/lib/kit.tcl

set check      check_targets
set design     calamine_rsic
set partition  rsic_antenna
set partition_instances {u_antenna0 u_antenna1 u_antenna2 u_antenna3}
set sram_cell  fakeram_256x128

set utilization_target    54.0
set utilization_tolerance 1.0
set channel_limit         10.0
set slvt_limit            32.0
set hold_limit            10.0
set sram_offset_window    {-80.0 0.0}

proc setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

set partition_db   [setting PARTITION_DB $repository/build/$partition/final.odb]
set top_db         [setting TOP_DB $repository/build/$design/final.odb]
set partition_spef [setting PARTITION_SPEF $repository/build/$partition/final.spef]

# ----------------------------------------------------------------------------
# Reporting
# ----------------------------------------------------------------------------
set verdicts {}

proc item {verdict label detail} {
    global verdicts
    lappend verdicts $verdict
    puts [format "%-4s  %-34s  %s" $verdict $label $detail]
}

proc abort {message} {
    global check
    puts $message
    puts "FAIL  $check: could not run"
    exit 2
}

proc limit_verdict {pass} {
    return [expr {$pass ? "PASS" : "FAIL"}]
}

# ----------------------------------------------------------------------------
# Databases
# ----------------------------------------------------------------------------
proc open_block {file name} {
    if {![file readable $file]} {
        abort "missing database $file"
    }
    set database [odb::dbDatabase_create]
    if {[catch {odb::read_db $database $file} message]} {
        abort "reading $file failed: $message"
    }
    set chip [$database getChip]
    if {$chip eq "NULL" || [$chip getBlock] eq "NULL"} {
        abort "$file holds no block"
    }
    set block [$chip getBlock]
    if {[$block getName] ne $name} {
        abort "$file holds [$block getName], not $name"
    }
    return $block
}

proc square_microns {block area} {
    set unit [$block getDbUnitsPerMicron]
    return [expr {double($area) / $unit / $unit}]
}

proc box_area {block box} {
    return [square_microns $block [expr {double([$box xMax] - [$box xMin]) * ([$box yMax] - [$box yMin])}]]
}

# Cell census of one block. Standard cells are every CORE master, taps,
# tree, repair and hold buffers included, with fill and decap left out.
# Taps are counted in the area but not among the cells of the SLVT share,
# since they carry no logic.
#
# Hold buffers are the instances that repair_timing -hold creates, whose
# leaf name is hold followed by a number, and every instance of the kit's
# HB delay cells. The resizer puts a buffer in the module of the pin it
# drives, so most of them sit below a hierarchy level (u_tap_filter/hold12).
# A prefix match on the whole name would miss those, and one on the leaf
# would also take registers such as u_tap_filter/hold_bank.
proc census {block} {
    set result [dict create cells 0 slvt 0 area 0.0 hold_area 0.0 hold_cells 0 sram_area 0.0 srams 0]
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set name [$master getName]
        if {[$master isBlock]} {
            if {[string match fakeram* $name]} {
                dict incr result srams
                dict set result sram_area [expr {[dict get $result sram_area] + [box_area $block [$inst getBBox]]}]
            }
            continue
        }
        if {![string match CORE* [$master getType]]} continue
        if {[string match FILLER* $name] || [string match DECAP* $name]} continue
        set area [square_microns $block [expr {double([$master getWidth]) * [$master getHeight]}]]
        dict set result area [expr {[dict get $result area] + $area}]
        if {[regexp {(^|/)hold[0-9]+$} [$inst getName]] || [string match HB* $name]} {
            dict incr result hold_cells
            dict set result hold_area [expr {[dict get $result hold_area] + $area}]
        }
        if {[string match TAPCELL* $name]} continue
        dict incr result cells
        if {[string match *_ASAP7_75t_SL $name]} {
            dict incr result slvt
        }
    }
    return $result
}

# ----------------------------------------------------------------------------
# Clock arrivals
# ----------------------------------------------------------------------------
# Late arrival in ps of the rising clk_core edge at a clock pin, or "".
proc late_arrival {pin} {
    set latest ""
    foreach vertex [$pin vertices] {
        if {$vertex eq "NULL"} continue
        set paths [$vertex path_iterator rise max]
        while {[$paths has_next]} {
            set path [$paths next]
            if {![regexp {^\S+ \S+ \S+ (\S+) ([v^]) \(clock (?:prop|ideal)\)} [$path tag] -> clock mark]} continue
            if {$clock ne "clk_core" || $mark ne "^"} continue
            set time [sta::time_sta_ui [$path arrival]]
            if {$latest eq "" || $time > $latest} {
                set latest $time
            }
        }
        $paths finish
    }
    return $latest
}

# Drivers with loads that the SPEF left without parasitics. The tree's
# dummy loads (clkload) drive nothing and have no wire.
proc unannotated_drivers {} {
    sta::redirect_string_begin
    report_parasitic_annotation -report_unannotated
    set text [sta::redirect_string_end]
    set missing {}
    set sections 0
    foreach line [split $text \n] {
        if {[regexp {^Found \d+ (partially )?unannotated drivers} $line]} {
            incr sections
        } elseif {[regexp {^\s+(\S+)$} $line -> name]} {
            set pin [sta::find_pin $name]
            if {$pin eq "" || $pin eq "NULL"} {
                error "unannotated driver $name not found"
            }
            set loads 0
            foreach vertex [$pin vertices] {
                if {$vertex eq "NULL"} continue
                set edges [$vertex out_edge_iterator]
                while {[$edges has_next]} {
                    if {[[$edges next] role] eq "wire"} {
                        incr loads
                    }
                }
                $edges finish
            }
            if {$loads} {
                lappend missing $name
            }
        } elseif {[string trim $line] ne ""} {
            error "annotation report line not understood: $line"
        }
    }
    if {$sections != 2} {
        error "annotation report not understood"
    }
    return $missing
}

proc sram_clock_offset {} {
    global repository partition partition_db partition_spef sram_cell sram_offset_window

    # The window may be narrowed, never widened.
    lassign $sram_offset_window low high
    set window [setting SRAM_OFFSET_WINDOW $sram_offset_window]
    if {[llength $window] != 2 || ![string is double -strict [lindex $window 0]]
        || ![string is double -strict [lindex $window 1]]} {
        abort "SRAM_OFFSET_WINDOW must be two numbers in ps, not $window"
    }
    lassign $window window_low window_high
    if {$window_low < $low || $window_high > $high || $window_low >= $window_high} {
        abort "SRAM_OFFSET_WINDOW $window is not inside $low to $high ps"
    }

    # Partition at SS
    if {![file readable $partition_spef]} {
        abort "missing parasitics $partition_spef"
    }
    suppress_message STA 1212
    foreach library [concat [kit_liberty slow] [list [kit_sram_liberty]]] {
        read_liberty $library
    }
    read_db $partition_db
    if {[[ord::get_db_block] getName] ne $partition} {
        abort "$partition_db holds [[ord::get_db_block] getName], not $partition"
    }
    read_spef $partition_spef
    set ::clock_tree_built 1
    read_sdc $repository/flow/sdc/$partition.func.sdc
    set_propagated_clock [all_clocks]
    set missing [unannotated_drivers]
    if {[llength $missing]} {
        item FAIL "SRAM clock parasitics" "[llength $missing] loaded drivers without parasitics, first [lindex $missing 0]"
        return
    }

    # Registers are every sequential cell but the clock gates and the SRAMs.
    sta::worst_slack_cmd max
    set registers {}
    set srams {}
    set unclocked {}
    foreach pin [sta::all_registers -clock_pins] {
        set cell [[[$pin instance] cell] name]
        if {[string match ICG* $cell]} continue
        set time [late_arrival $pin]
        if {$time eq ""} {
            lappend unclocked [get_full_name $pin]
        } elseif {$cell eq $sram_cell} {
            lappend srams [list [get_full_name $pin] $time]
        } else {
            lappend registers $time
        }
    }
    if {[llength $unclocked] || ![llength $registers] || [llength $srams] != 4} {
        item FAIL "SRAM clock offset" "[llength $registers] registers and [llength $srams] SRAM clock pins\
            reached by clk_core, [llength $unclocked] clock pins not, first [lindex $unclocked 0]"
        return
    }
    set mean [expr {[tcl::mathop::+ {*}$registers] / double([llength $registers])}]
    item INFO "$partition registers, SS" [format "%d, mean %.1f ps, %.1f to %.1f ps" [llength $registers] \
        $mean [tcl::mathfunc::min {*}$registers] [tcl::mathfunc::max {*}$registers]]

    set offsets {}
    foreach entry [lsort -index 0 $srams] {
        lassign $entry name time
        set offset [expr {$time - $mean}]
        lappend offsets $offset
        item [limit_verdict [expr {$offset >= $window_low && $offset <= $window_high}]] "SRAM clock [lindex [split $name /] 1]" \
            [format "%.1f ps, offset %+.1f from the register mean, window %+.0f to %+.0f" \
                 $time $offset $window_low $window_high]
    }
    item INFO "SRAM clock offset, SS" [format "mean %+.1f ps, %+.1f to %+.1f" \
        [expr {[tcl::mathop::+ {*}$offsets] / 4.0}] [tcl::mathfunc::min {*}$offsets] [tcl::mathfunc::max {*}$offsets]]
}

set blocks {}
if {$partition_db ne "none"} {
    lappend blocks $partition [open_block $partition_db $partition]
}
if {$top_db ne "none"} {
    lappend blocks $design [open_block $top_db $design]
}
if {![llength $blocks]} {
    abort "no database given"
}

set rule [string repeat = 78]
puts $rule
puts "$check"
puts "partition [expr {$partition_db eq "none" ? "not read" : $partition_db}]"
puts "top       [expr {$top_db eq "none" ? "not read" : $top_db}]"
puts $rule

# Any error below means a database could not be read as expected.
if {[catch {
    array set counts {}
    foreach {level block} $blocks {
        set counts($level) [census $block]
    }

    # ------------------------------------------------------------------------
    # Partition utilization
    # ------------------------------------------------------------------------
    if {[dict exists $blocks $partition]} {
        set block [dict get $blocks $partition]
        set core [box_area $block [$block getCoreArea]]
        set free [expr {$core - [dict get $counts($partition) sram_area]}]
        set utilization [expr {100.0 * [dict get $counts($partition) area] / $free}]
        item [limit_verdict [expr {abs($utilization - $utilization_target) <= $utilization_tolerance}]] \
            "$partition utilization" \
            [format "%.2f%% (%.1f um2 of cells over %.1f um2 core less %d SRAMs), target %.0f +- %.0f" \
                 $utilization [dict get $counts($partition) area] $free \
                 [dict get $counts($partition) srams] $utilization_target $utilization_tolerance]
    } else {
        item FAIL "$partition utilization" "no partition database read"
    }

    # ------------------------------------------------------------------------
    # Channels between partitions
    # ------------------------------------------------------------------------
    # A channel lies between two partitions that face each other across a gap,
    # with their extents overlapping along it. The spine separates the left and
    # right pairs and is no channel.
    if {[dict exists $blocks $design]} {
        set block [dict get $blocks $design]
        set boxes {}
        foreach instance $partition_instances {
            set inst [$block findInst $instance]
            if {$inst eq "NULL"} {
                abort "$instance not found in $top_db"
            }
            lappend boxes $instance [$inst getBBox]
        }
        set channels 0
        foreach {first first_box} $boxes {
            foreach {second second_box} $boxes {
                if {[string compare $first $second] >= 0} continue
                set x_overlap [expr {min([$first_box xMax], [$second_box xMax]) - max([$first_box xMin], [$second_box xMin])}]
                if {$x_overlap <= 0} continue
                set gap [expr {max([$second_box yMin] - [$first_box yMax], [$first_box yMin] - [$second_box yMax])}]
                set gap [expr {$gap / double([$block getDbUnitsPerMicron])}]
                incr channels
                item [limit_verdict [expr {$gap <= $channel_limit}]] "channel $first to $second" \
                    [format "%.2f um, limit %.0f" $gap $channel_limit]
            }
        }
        if {!$channels} {
            item FAIL "channels" "no two partitions face each other"
        }
    } else {
        item FAIL "channels" "no top database read"
    }

    # ------------------------------------------------------------------------
    # SLVT share and hold-buffer area
    # ------------------------------------------------------------------------
    set total [dict create cells 0 slvt 0 area 0.0 hold_area 0.0 hold_cells 0]
    foreach {level multiple} [list $design 1 $partition [llength $partition_instances]] {
        if {![info exists counts($level)]} continue
        foreach key {cells slvt area hold_area hold_cells} {
            dict set total $key [expr {[dict get $total $key] + $multiple * [dict get $counts($level) $key]}]
        }
    }
    set levels {}
    foreach level [list $partition $design] {
        if {[info exists counts($level)]} {
            lappend levels $level
        }
    }
    if {[llength $levels] == 2} {
        lappend levels all
    }
    foreach level $levels {
        set figures [expr {$level eq "all" ? $total : $counts($level)}]
        set label [expr {$level eq "all" ? "whole block" : $level}]
        set cells [dict get $figures cells]
        set share [expr {$cells ? 100.0 * [dict get $figures slvt] / $cells : 100.0}]
        item [limit_verdict [expr {$cells && $share <= $slvt_limit}]] "$label SLVT share" \
            [format "%.1f%% of %d cells, limit %.0f" $share $cells $slvt_limit]
        # Both levels close hold with a margin after the tree, so a routed
        # level without a hold buffer means the census no longer finds them.
        set area [dict get $figures area]
        set hold_cells [dict get $figures hold_cells]
        set hold [expr {$area > 0 ? 100.0 * [dict get $figures hold_area] / $area : 100.0}]
        set detail [format "%.2f%% (%d cells, %.1f of %.1f um2), limit %.0f" \
            $hold $hold_cells [dict get $figures hold_area] $area $hold_limit]
        if {!$hold_cells} {
            append detail ", no hold buffer found"
        }
        item [limit_verdict [expr {$area > 0 && $hold_cells > 0 && $hold < $hold_limit}]] \
            "$label hold-buffer area" $detail
    }
    if {[array size counts] < 2} {
        item FAIL "whole block" "both databases are needed"
    }

    # ------------------------------------------------------------------------
    # SRAM clock offset
    # ------------------------------------------------------------------------
    # The SRAM clock pins are planned about 80 ps ahead of the partition's
    # register mean at SS (Calamine-RSIC Specification, section 7.4), and the
    # clock stage only warns when its branch misses that. The specification
    # gives no tolerance, so every pin must arrive between the planned offset
    # and the register mean. Arrivals are late arrivals of the rising
    # clk_core edge from the partition clock pin in func mode at SS, with the
    # partition's SPEF and the 5% derate of its SDC.
    if {$partition_db eq "none"} {
        item FAIL "SRAM clock offset" "no partition database read"
    } else {
        sram_clock_offset
    }

    # ------------------------------------------------------------------------
    # Clock-path slew
    # ------------------------------------------------------------------------
    # Only a set_max_transition -clock_path in the SDC asks for it. flat_timing
    # then measures every clock-tree pin in each mode and corner.
    set limited {}
    foreach file [lsort [glob -nocomplain $repository/flow/sdc/*.sdc]] {
        set handle [open $file]
        set text [read $handle]
        close $handle
        if {[regexp -line {^\s*set_max_transition\s.*-clock_path} $text]} {
            lappend limited [file tail $file]
        }
    }
    if {[llength $limited]} {
        item INFO "clock-path slew" "limited in [join $limited {, }], measured by flat_timing"
    } else {
        item INFO "clock-path slew" "no set_max_transition -clock_path in flow/sdc, nothing to measure"
    }
} message]} {
    abort "stopped: $message"
}

# ----------------------------------------------------------------------------
# Result
# ----------------------------------------------------------------------------
set misses [llength [lsearch -all -exact $verdicts FAIL]]
if {$misses} {
    puts "FAIL  $check: $misses of [llength $verdicts] items missed"
    exit 1
}
puts "PASS  $check: [llength $verdicts] items"
exit 0
