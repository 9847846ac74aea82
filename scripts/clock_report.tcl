# ============================================================================
# clock_report.tcl
# Flat clk_core insertion and skew by instance and SRAM group
# ============================================================================

# Run under sta with MODE and CORNER set; see flat_design.tcl for the rest.
# Arrivals are the late arrivals of the rising clk_core edge, derates
# included, from the clk_core port.
source [file join [file dirname [file normalize [info script]]] flat_design.tcl]

set check clock_report
set report_dir [setting REPORT_DIR [file join [file dirname [file dirname [file normalize [info script]]]] build scratch clock_report]]
file mkdir $report_dir

set clock_name      clk_core
set insertion_limit 595.0
set skew_limit      100.0
set sram_cell       fakeram_256x128
set srams_per_group 4

read_flat_design $check
check_annotation $check

# ----------------------------------------------------------------------------
# Arrivals
# ----------------------------------------------------------------------------
# The latest path to a pin from the rising edge of a clock at its source, by
# the pin's own edge (rise, fall): a dict of edge to the path, for the caller
# to read before the next search. A tag that is neither unclocked nor read
# fails the check, since its arrival would otherwise be lost unseen.
proc clock_paths {pin clock {edges rise}} {
    global check
    set found {}
    foreach vertex [$pin vertices] {
        if {$vertex eq "NULL"} continue
        foreach edge $edges {
            set paths [$vertex path_iterator $edge max]
            while {[$paths has_next]} {
                set path [$paths next]
                set tag [$path tag]
                if {[regexp {^\d+ \S+ [v^](?:min|max) unclocked } $tag]} continue
                if {![regexp {^\d+ \S+ [v^](?:min|max) (\S+) ([v^]) (\(clock (?:prop|ideal)\))?} \
                          $tag -> name mark clock_tag]} {
                    $paths finish
                    abort $check "arrival tag not understood at [get_full_name $pin]: $tag"
                }
                if {$clock_tag eq "" || $name ne $clock || $mark ne "^"} continue
                if {![dict exists $found $edge] || [$path arrival] > [[dict get $found $edge] arrival]} {
                    dict set found $edge $path
                }
            }
            $paths finish
        }
    }
    return $found
}

# Late arrival in ps of the clock's rising edge at a clock pin, or "" where
# the clock does not reach it upright.
proc late_arrival {pin clock} {
    set found [clock_paths $pin $clock]
    if {![dict exists $found rise]} {
        return ""
    }
    return [sta::time_sta_ui [[dict get $found rise] arrival]]
}

proc group_of {name} {
    global partition_instances
    foreach instance $partition_instances {
        if {[string match $instance/* $name]} {
            return $instance
        }
    }
    return spine
}

proc mean {values} {
    return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# The entry of a list of {name time} nearest a time.
proc nearest {entries time} {
    set best ""
    foreach entry [lsort -index 0 $entries] {
        set distance [expr {abs([lindex $entry 1] - $time)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $entry
            set best_distance $distance
        }
    }
    return $best
}

sta::worst_slack_cmd max

# Registers are every sequential cell but the clock gates; SRAM clock pins
# are taken apart, by their own group.
set registers [dict create]
set unclocked {}
set other_clock 0
foreach pin [sta::all_registers -clock_pins] {
    set cell [[$pin instance] cell]
    set reference [$cell name]
    if {[string match ICG* $reference] || $reference eq $sram_cell} continue
    set name [get_full_name $pin]
    set time [late_arrival $pin $clock_name]
    if {$time eq ""} {
        if {[late_arrival $pin clk_reg] eq ""} {
            lappend unclocked $name
        } else {
            incr other_clock
        }
        continue
    }
    dict lappend registers [group_of $name] [list $name $time]
}

set srams [dict create]
array set sram_count {}
foreach instance [get_cells -hierarchical -quiet -filter "ref_name == $sram_cell"] {
    set name [get_full_name $instance]/clk
    set pin [sta::find_pin $name]
    if {$pin eq "" || $pin eq "NULL"} {
        abort $check "$name not found"
    }
    incr sram_count([group_of $name])
    set time [late_arrival $pin $clock_name]
    if {$time eq ""} {
        lappend unclocked $name
        continue
    }
    dict lappend srams [group_of $name] [list $name $time]
}

# ----------------------------------------------------------------------------
# Limits
# ----------------------------------------------------------------------------
if {[llength $unclocked]} {
    item FAIL "clock pins without clock" "[llength $unclocked], first [join [lrange $unclocked 0 4] { }]"
} else {
    item PASS "clock pins without clock" "none, $other_clock registers on clk_reg"
}

set all_times {}
set all_pins {}
foreach group [concat spine $partition_instances] {
    if {![dict exists $registers $group]} {
        item FAIL "$group registers" "empty group, none reached by $clock_name"
        continue
    }
    foreach entry [dict get $registers $group] {
        lappend all_pins $entry
        lappend all_times [lindex $entry 1]
    }
}
if {![llength $all_times]} {
    abort $check "no register is clocked by $clock_name"
}
set sorted [lsort -real -index 1 $all_pins]
lassign [lindex $sorted 0] earliest_pin earliest
lassign [lindex $sorted end] latest_pin latest
set overall_mean [mean $all_times]
set skew [expr {$latest - $earliest}]

item [expr {$latest <= $insertion_limit ? "PASS" : "FAIL"}] "insertion, registers" \
    [format "%.1f ps at %s, limit %.0f" $latest $latest_pin $insertion_limit]
item [expr {$skew <= $skew_limit ? "PASS" : "FAIL"}] "skew, registers" \
    [format "%.1f ps (%.1f at %s to %.1f at %s), limit %.0f" $skew \
         $earliest $earliest_pin $latest $latest_pin $skew_limit]

set sram_latest ""
set sram_latest_pin ""
foreach entry [concat {*}[dict values $srams]] {
    lassign $entry name time
    if {$sram_latest eq "" || $time > $sram_latest} {
        set sram_latest $time
        set sram_latest_pin $name
    }
}
if {$sram_latest eq ""} {
    item FAIL "insertion, SRAM clock pins" "no $sram_cell reached by $clock_name"
} else {
    item [expr {$sram_latest <= $insertion_limit ? "PASS" : "FAIL"}] "insertion, SRAM clock pins" \
        [format "%.1f ps at %s, limit %.0f" $sram_latest $sram_latest_pin $insertion_limit]
}

# ----------------------------------------------------------------------------
# Instances and SRAM groups
# ----------------------------------------------------------------------------
# Each row: group, sinks, pins, earliest, mean, latest, offset, reference.
set rows {}
array set group_mean {}
array set typical {}
foreach group [concat spine $partition_instances] {
    if {![dict exists $registers $group]} continue
    set entries [dict get $registers $group]
    set times [lmap entry $entries {lindex $entry 1}]
    set low [tcl::mathfunc::min {*}$times]
    set high [tcl::mathfunc::max {*}$times]
    set group_mean($group) [mean $times]
    set typical($group,registers) [lindex [nearest $entries $group_mean($group)] 0]
    set offset [expr {$group_mean($group) - $overall_mean}]
    lappend rows [list $group registers [llength $times] $low $group_mean($group) $high $offset "all registers"]
    item INFO "$group registers" [format "%d pins, %.1f / %.1f / %.1f ps, skew %.1f, offset %+.1f" \
        [llength $times] $low $group_mean($group) $high [expr {$high - $low}] $offset]
}

array set sram_mean {}
foreach group $partition_instances {
    set found [expr {[info exists sram_count($group)] ? $sram_count($group) : 0}]
    if {![dict exists $srams $group]} {
        item FAIL "$group SRAM group" "empty group: $found $sram_cell found, none reached by $clock_name"
        continue
    }
    set entries [dict get $srams $group]
    set times [lmap entry $entries {lindex $entry 1}]
    set low [tcl::mathfunc::min {*}$times]
    set high [tcl::mathfunc::max {*}$times]
    set sram_mean($group) [mean $times]
    set typical($group,SRAMs) [lindex [nearest $entries $sram_mean($group)] 0]
    set offset [expr {[info exists group_mean($group)] ? $sram_mean($group) - $group_mean($group) : 0.0}]
    lappend rows [list $group SRAMs [llength $times] $low $sram_mean($group) $high $offset "$group registers"]
    set verdict [expr {$found == $srams_per_group && [llength $times] == $srams_per_group ? "INFO" : "FAIL"}]
    item $verdict "$group SRAM group" [format "%d of %d pins, %.1f / %.1f / %.1f ps, skew %.1f, offset %+.1f" \
        [llength $times] $srams_per_group $low $sram_mean($group) $high [expr {$high - $low}] $offset]
}

# ----------------------------------------------------------------------------
# Clock paths
# ----------------------------------------------------------------------------
# The path from the clk_core port to the register nearest each group's mean
# and to the SRAM clock pin nearest its group's mean. Its first pin inside a
# partition gives the copy's entry arrival.
set paths {}
array set entry_arrival {}
foreach key [concat {*}[lmap group [concat spine $partition_instances] {list $group,registers $group,SRAMs}]] {
    if {![info exists typical($key)]} continue
    lassign [split $key ,] group kind
    set name $typical($key)
    set pin [sta::find_pin $name]
    set found [clock_paths $pin $clock_name]
    if {![dict exists $found rise]} {
        abort $check "no $clock_name path to $name"
    }
    set stages {}
    set instances {}
    set previous 0.0
    foreach stage_pin [lreverse [[dict get $found rise] pins]] {
        set stage_name [get_full_name $stage_pin]
        set time ""
        dict for {pin_edge path} [clock_paths $stage_pin $clock_name {rise fall}] {
            set arrival [sta::time_sta_ui [$path arrival]]
            if {$time eq "" || $arrival > $time} {
                set time $arrival
                set edge $pin_edge
            }
        }
        if {$time eq ""} {
            abort $check "no $clock_name arrival at $stage_name on the path to $name"
        }
        set cell port
        if {![$stage_pin is_top_level_port]} {
            set cell [[[$stage_pin instance] cell] name]
            lappend instances [get_full_name [$stage_pin instance]]
        }
        lappend stages [list $time [expr {$time - $previous}] [expr {$edge eq "rise" ? "^" : "v"}] $cell $stage_name]
        set previous $time
        if {$group ne "spine" && $kind eq "registers" && ![info exists entry_arrival($group)]
            && [string match $group/* $stage_name]} {
            set entry_arrival($group) $time
        }
    }
    lappend paths [list $group $kind $name $stages [expr {[llength [lsort -unique $instances]] - 1}]]
}

# ----------------------------------------------------------------------------
# Copies
# ----------------------------------------------------------------------------
# All four copies are one mirrored abstract, so whatever differs between them
# comes from the top's tree up to each partition clock pin.
set copies {}
foreach group $partition_instances {
    if {![info exists entry_arrival($group)] || ![info exists sram_mean($group)]} continue
    lappend copies [list $group $entry_arrival($group) $group_mean($group) \
        [expr {$group_mean($group) - $entry_arrival($group)}] $sram_mean($group) \
        [expr {$sram_mean($group) - $entry_arrival($group)}] [expr {$sram_mean($group) - $group_mean($group)}]]
}
set spreads {}
if {[llength $copies] == [llength $partition_instances]} {
    foreach column {1 2 3 4 5 6} {
        set values [lmap copy $copies {lindex $copy $column}]
        lappend spreads [expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}]
    }
    item INFO "copies apart" [format "entry %.1f, registers %.1f, SRAMs %.1f ps (max - min of the four)" \
        [lindex $spreads 0] [lindex $spreads 1] [lindex $spreads 3]]
} else {
    item FAIL "copies apart" "only [llength $copies] of [llength $partition_instances] copies measured"
}

# ----------------------------------------------------------------------------
# Report file
# ----------------------------------------------------------------------------
set corner_label [dict get {slow SS fast FF} $corner]
set file $report_dir/clock_report.$mode.$corner.txt
set handle [open $file w]
puts $handle "Flat $clock_name insertion, mode $mode, corner $corner_label"
puts $handle "Late arrivals in ps from the $clock_name port, derates included"
puts $handle ""
puts $handle "Insertion and skew by instance and SRAM group"
puts $handle [format "%-12s %-10s %5s %9s %9s %9s %9s %9s  %s" \
    Instance Sinks Pins Earliest Mean Latest Skew Offset "Offset from"]
foreach row $rows {
    lassign $row group kind count low average high offset reference
    puts $handle [format "%-12s %-10s %5d %9.1f %9.1f %9.1f %9.1f %+9.1f  %s" \
        $group $kind $count $low $average $high [expr {$high - $low}] $offset $reference]
}
puts $handle ""
puts $handle "Copies of the partition: entry is the arrival at the first pin inside the copy"
puts $handle [format "%-12s %9s %9s %9s %9s %9s %9s" \
    Copy Entry "Reg mean" Inside "SRAM mean" Inside "SRAM off"]
foreach copy $copies {
    puts $handle [format "%-12s %9.1f %9.1f %9.1f %9.1f %9.1f %+9.1f" {*}$copy]
}
if {[llength $spreads]} {
    puts $handle [format "%-12s %9.1f %9.1f %9.1f %9.1f %9.1f %9.1f" "Max - min" {*}$spreads]
}
puts $handle ""
puts $handle [format "%-32s %9.1f  limit %.0f" "Register skew" $skew $skew_limit]
puts $handle [format "%-32s %9.1f  limit %.0f" "Latest register insertion" $latest $insertion_limit]
if {$sram_latest ne ""} {
    puts $handle [format "%-32s %9.1f  limit %.0f" "Latest SRAM insertion" $sram_latest $insertion_limit]
}
puts $handle ""
puts $handle "Earliest registers"
foreach pin_entry [lrange $sorted 0 9] {
    puts $handle [format "  %9.1f  %s" [lindex $pin_entry 1] [lindex $pin_entry 0]]
}
puts $handle "Latest registers"
foreach pin_entry [lreverse [lrange $sorted end-9 end]] {
    puts $handle [format "  %9.1f  %s" [lindex $pin_entry 1] [lindex $pin_entry 0]]
}
puts $handle "SRAM clock pins"
foreach pin_entry [lsort -index 0 [concat {*}[dict values $srams]]] {
    puts $handle [format "  %9.1f  %s" [lindex $pin_entry 1] [lindex $pin_entry 0]]
}
foreach path $paths {
    lassign $path group kind name stages cells
    puts $handle ""
    puts $handle "Clock path to the $group [expr {$kind eq "SRAMs" ? "SRAM clock pin" : "register"}] nearest its group mean, through $cells cells"
    puts $handle [format "  %9s %7s %4s  %-24s %s" Arrival Incr Edge Cell Pin]
    foreach stage $stages {
        puts $handle [format "  %9.1f %7.1f %4s  %-24s %s" {*}$stage]
    }
}
close $handle
item INFO "report" $file

# Figures for the driver's summary, one Tcl dict
set misses [llength [lsearch -all -exact $verdicts FAIL]]
set handle [open $report_dir/clock_report.$mode.$corner.summary w]
puts $handle [list mode $mode corner $corner latest $latest skew $skew \
    sram_latest [expr {$sram_latest eq "" ? "none" : $sram_latest}] \
    copies_apart [expr {[llength $spreads] ? [lindex $spreads 1] : "none"}] \
    entry_apart [expr {[llength $spreads] ? [lindex $spreads 0] : "none"}] misses $misses]
close $handle

finish $check
