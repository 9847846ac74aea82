# ============================================================================
# check_targets.tcl
# Utilization, channels, SLVT share and hold-buffer area
# ============================================================================

# Run under openroad. PARTITION_DB and TOP_DB name the routed databases of
# the two levels (default build/LEVEL/final.odb); either may be "none" to
# check one level alone, which fails the check.
set script_dir [file dirname [file normalize [info script]]]
set repository [file dirname $script_dir]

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

proc setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

set partition_db [setting PARTITION_DB $repository/build/$partition/final.odb]
set top_db       [setting TOP_DB $repository/build/$design/final.odb]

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
