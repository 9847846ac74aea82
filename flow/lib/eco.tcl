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
proc eco_move_branch_registers {file} {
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
            $iterm disconnect
            $iterm connect $leaf
            puts $out [format "%s/CLK from %s to %s (%s, %.1f um away)" \
                [[$iterm getInst] getName] [$net getName] [$leaf getName] \
                [$best getName] [expr {$best_distance / 1000.0}]]
            incr moved
        }
    }
    puts $out "# $moved moved"
    close $out
    puts "eco: $moved register clock pins moved to leaf nets"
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
