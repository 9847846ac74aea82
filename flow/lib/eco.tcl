# ============================================================================
# eco.tcl
# Helpers for an ECO on a routed database
# ============================================================================

# The pins of every net as they stand before the ECO: each instance pin with
# its cell, location and orientation, and each port. A net whose record
# differs afterwards is routed again.
proc eco_net_record {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        lappend pins [list [$inst getName] [[$iterm getMTerm] getName] \
            [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    }
    foreach bterm [$net getBTerms] {
        lappend pins [list port [$bterm getName]]
    }
    return [lsort $pins]
}

proc eco_record_pins {} {
    global eco_nets eco_cells
    set eco_nets [dict create]
    set eco_cells [dict create]
    set block [ord::get_db_block]
    foreach net [$block getNets] {
        if {[$net isSpecial]} {
            continue
        }
        dict set eco_nets [$net getName] [eco_net_record $net]
    }
    foreach inst [$block getInsts] {
        dict set eco_cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
    }
}

# Registers that the tree builder hung on a branch net, beside the leaf
# buffers that the net drives, go to the nearest of those buffers' outputs.
# With apply at 0 they are only listed and counted.
proc eco_move_branch_registers {file {apply 1}} {
    set out [open $file w]
    puts $out "# register clock pins moved from a branch net to a leaf net"
    set moved 0
    set block [ord::get_db_block]
    foreach net [$block getNets] {
        if {[$net getSigType] ne "CLOCK"} {
            continue
        }
        set buffers {}
        set registers {}
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master [$inst getMaster]
            if {[string match clkbuf_* [$inst getName]] && [string match BUF* [$master getName]]} {
                lappend buffers $inst
            } elseif {[$master isSequential] && [[$iterm getMTerm] getName] eq "CLK"} {
                lappend registers $iterm
            }
        }
        if {[llength $buffers] == 0 || [llength $registers] == 0} {
            continue
        }
        foreach iterm $registers {
            lassign [[$iterm getInst] getLocation] x y
            set best {}
            set best_distance 0
            foreach buffer $buffers {
                lassign [$buffer getLocation] bx by
                set distance [expr {abs($bx - $x) + abs($by - $y)}]
                if {$best eq {} || $distance < $best_distance} {
                    set best $buffer
                    set best_distance $distance
                }
            }
            set leaf [[$best findITerm Y] getNet]
            if {$apply} {
                $iterm disconnect
                $iterm connect $leaf
            }
            puts $out [format "%s/CLK from %s to %s (%s, %.1f um away)" \
                [[$iterm getInst] getName] [$net getName] [$leaf getName] \
                [$best getName] [expr {$best_distance / 1000.0}]]
            incr moved
        }
    }
    puts $out [format "# %d %s" $moved [expr {$apply ? "moved" : "found, not moved"}]]
    close $out
    puts [format "eco: %d register clock pins on branch nets%s" $moved [expr {$apply ? ", moved to leaf nets" : ""}]]
    return $moved
}

# Cells that the ECO did not touch are locked while the legaliser runs, so
# that only new and resized cells move.
proc eco_lock_cells {} {
    global eco_cells eco_locked
    set eco_locked {}
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        if {![dict exists $eco_cells $name]} {
            continue
        }
        set now [list [[$inst getMaster] getName] {*}[$inst getLocation]]
        if {$now eq [dict get $eco_cells $name] && [$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend eco_locked $inst
        }
    }
    puts "eco: [llength $eco_locked] unchanged cells locked"
}

proc eco_unlock_cells {} {
    global eco_locked
    foreach inst $eco_locked {
        $inst setPlacementStatus PLACED
    }
    set eco_locked {}
}

# Wires of the nets whose pins changed are destroyed, so that the detailed
# router connects them afresh; new nets have none yet.
proc eco_destroy_changed_wires {file} {
    global eco_nets
    set out [open $file w]
    puts $out "# nets routed again by the ECO"
    set changed 0
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial]} {
            continue
        }
        set name [$net getName]
        if {[dict exists $eco_nets $name] && [dict get $eco_nets $name] eq [eco_net_record $net]} {
            continue
        }
        set wire [$net getWire]
        if {$wire ne "NULL" && $wire ne ""} {
            odb::dbWire_destroy $wire
        }
        puts $out $name
        incr changed
    }
    puts $out "# $changed nets"
    close $out
    puts "eco: $changed nets to route again"
    return $changed
}

# Wires of every signal and clock net are destroyed, and the detailed router
# routes the whole level again from the global route's guides. An ECO that
# kept the untouched nets' wires stopped after 45 minutes with DRT-1231 (a
# pin without an access point) on a net that the ECO had not touched.
proc eco_destroy_all_wires {} {
    set count 0
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial]} {
            continue
        }
        set wire [$net getWire]
        if {$wire ne "NULL" && $wire ne ""} {
            odb::dbWire_destroy $wire
            incr count
        }
    }
    puts "eco: wires of $count nets destroyed"
    return $count
}

# ----------------------------------------------------------------------------
# Repairs that keep every wire
# ----------------------------------------------------------------------------
# A cell swapped for its twin of another threshold flavour keeps its
# outline and pin shapes in ASAP7, so the routed wires stay as they are and
# the extracted parasitics still hold. Flavours from slow to fast:
set eco_flavours {R L SL}

proc eco_flavour_twin {master_name step} {
    global eco_flavours
    if {![regexp {^(.*_ASAP7_75t_)(R|L|SL)$} $master_name -> stem flavour]} {
        return ""
    }
    set index [expr {[lsearch $eco_flavours $flavour] + $step}]
    if {$index < 0 || $index >= [llength $eco_flavours]} {
        return ""
    }
    set twin $stem[lindex $eco_flavours $index]
    if {[get_lib_cells -quiet */$twin] eq ""} {
        return ""
    }
    return $twin
}

# Swap one instance for its twin, after checking in the database that the
# twin has the same size and pins.
proc eco_swap_flavour {inst twin out reason} {
    set db [ord::get_db]
    set master [$inst getMaster]
    set new [$db findMaster $twin]
    if {$new eq "NULL"} {
        error "eco: no master $twin"
    }
    if {[$new getWidth] != [$master getWidth] || [$new getHeight] != [$master getHeight]
        || [lsort [lmap term [$new getMTerms] {$term getName}]] ne [lsort [lmap term [$master getMTerms] {$term getName}]]} {
        error "eco: $twin differs from [$master getName] in size or pins"
    }
    puts $out [format "%-56s %-28s -> %-28s %s" [$inst getName] [$master getName] $twin $reason]
    replace_cell [$inst getName] $twin
}

proc eco_is_clock_pin {pin} {
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL" || $iterm eq ""} {
        return 1
    }
    set net [$iterm getNet]
    return [expr {$net eq "NULL" || [$net getSigType] eq "CLOCK"}]
}

# Path ends and their paths are freed when a swap changes the timing, so
# each path is first read into names: slack in ps, endpoint, and the output
# pins of the data path from the endpoint back to the launch register.
proc eco_path_records {path_ends} {
    set records {}
    foreach path_end $path_ends {
        set pins {}
        foreach pin [[$path_end path] pins] {
            if {[get_property $pin direction] ne "output" || [eco_is_clock_pin $pin]} continue
            lappend pins [get_full_name $pin]
            if {[[[[sta::sta_to_db_pin $pin] getInst] getMaster] isSequential]} break
        }
        lappend records [list [expr {[$path_end slack] * 1e12}] [get_full_name [$path_end pin]] $pins]
    }
    return $records
}

# Setup: every data-path cell of each path under the margin goes one flavour
# faster while its hold slack stays above the guard. The resizer's own
# vt_swap move stops with a segmentation fault in a session without a
# global route.
proc eco_setup_by_flavour {setup_margin hold_guard max_rounds file} {
    set out [open $file a]
    set swaps 0
    for {set round 1} {$round <= $max_rounds} {incr round} {
        sta::find_timing_cmd 1
        set records [eco_path_records [find_timing_paths -path_delay max -group_path_count 500 \
            -endpoint_path_count 1 -slack_max $setup_margin]]
        set done {}
        set round_swaps 0
        foreach record $records {
            lassign $record slack endpoint pins
            foreach name $pins {
                set pin [get_pins $name]
                set inst [[sta::sta_to_db_pin $pin] getInst]
                if {[lsearch -exact $done $inst] >= 0} continue
                set twin [eco_flavour_twin [[$inst getMaster] getName] 1]
                if {$twin ne "" && [get_property $pin slack_min] > $hold_guard} {
                    eco_swap_flavour $inst $twin $out [format "setup %.1f ps at %s" $slack $endpoint]
                    lappend done $inst
                    incr round_swaps
                }
            }
        }
        incr swaps $round_swaps
        puts "eco: setup round $round, [llength $records] endpoints under $setup_margin ps, $round_swaps swaps"
        if {$round_swaps == 0} break
    }
    sta::find_timing_cmd 1
    close $out
    return $swaps
}

# Hold: on each path under the margin, the data-path cell with the most
# setup slack above the guard goes one flavour slower. Launch registers
# count, since many short paths have no gate between two flops.
proc eco_hold_by_flavour {hold_margin setup_guard max_rounds file} {
    set out [open $file a]
    set swaps 0
    for {set round 1} {$round <= $max_rounds} {incr round} {
        sta::find_timing_cmd 1
        set records [eco_path_records [find_timing_paths -path_delay min -group_path_count 2000 \
            -endpoint_path_count 1 -slack_max $hold_margin]]
        set done {}
        set round_swaps 0
        foreach record $records {
            lassign $record slack endpoint pins
            set best ""
            set best_slack $setup_guard
            foreach name $pins {
                set pin [get_pins $name]
                set inst [[sta::sta_to_db_pin $pin] getInst]
                set setup_slack [get_property $pin slack_max]
                if {$setup_slack > $best_slack && [lsearch -exact $done $inst] < 0
                    && [eco_flavour_twin [[$inst getMaster] getName] -1] ne ""} {
                    set best $inst
                    set best_slack $setup_slack
                }
            }
            if {$best eq ""} continue
            eco_swap_flavour $best [eco_flavour_twin [[$best getMaster] getName] -1] $out \
                [format "hold %.1f ps at %s, setup slack %.1f ps" $slack $endpoint $best_slack]
            lappend done $best
            incr round_swaps
        }
        incr swaps $round_swaps
        puts "eco: hold round $round, [llength $records] endpoints under $hold_margin ps, $round_swaps swaps"
        if {$round_swaps == 0} break
    }
    sta::find_timing_cmd 1
    close $out
    return $swaps
}

# Slew and capacitance: the driver of each pin over its limit goes one
# flavour faster while its hold slack stays above the guard.
proc eco_limit_violators {} {
    set pins {}
    foreach check {-max_slew -max_capacitance} {
        tee -variable ::eco_report -quiet [list report_check_types $check -violators]
        set text $::eco_report
        foreach line [split $text "\n"] {
            if {[string match "*(VIOLATED)*" $line]} {
                lappend pins [lindex $line 0]
            }
        }
    }
    return [lsort -unique $pins]
}

proc eco_slew_by_flavour {hold_guard file} {
    set out [open $file a]
    set swaps 0
    set done {}
    foreach name [eco_limit_violators] {
        set pin [get_pins -quiet $name]
        if {$pin eq ""} {
            error "eco: violating pin $name not found"
        }
        set net [sta::sta_to_db_net [get_nets -of_objects $pin]]
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            if {[lsearch -exact $done $inst] >= 0} continue
            set twin [eco_flavour_twin [[$inst getMaster] getName] 1]
            set driver [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
            if {$twin eq "" || [get_property $driver slack_min] < $hold_guard} continue
            eco_swap_flavour $inst $twin $out "limit at $name"
            lappend done $inst
            incr swaps
        }
    }
    sta::find_timing_cmd 1
    close $out
    return $swaps
}

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
proc eco_report {file} {
    sta::find_timing_cmd 1
    file delete $file
    tee -file $file -append -quiet {report_worst_slack -max -digits 1}
    tee -file $file -append -quiet {report_worst_slack -min -digits 1}
    tee -file $file -append -quiet {report_check_types -max_slew -max_capacitance -violators}
}

# Setup at or above 0 at SS, hold at or above 0 at FF, and no pin over its
# slew or capacitance limit
proc eco_closed {} {
    sta::find_timing_cmd 1
    set setup [expr {[sta::worst_slack_cmd max] * 1e12}]
    set hold  [expr {[sta::worst_slack_cmd min] * 1e12}]
    set limits [llength [eco_limit_violators]]
    puts [format "eco: setup %.1f ps, hold %.1f ps, %d pins over a limit" $setup $hold $limits]
    return [expr {$setup >= 0.0 && $hold >= 0.0 && $limits == 0}]
}
