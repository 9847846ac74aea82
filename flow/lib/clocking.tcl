# ============================================================================
# clocking.tcl
# Clock-tree helpers: detached sinks, delay branches and arrival reports
# ============================================================================

# The tree builder puts SRAM clock pins on a macro tree of its own and
# balances nothing else against it, and it would balance the ungated port
# registers against the clock gates they enable. Such sinks are taken off
# their nets before the tree is built and hung on branches of their own
# after it, each delayed to a target arrival.

proc clock_iterm {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [[$iterm getMTerm] getSigType] eq "CLOCK"} {
            return $iterm
        }
    }
    foreach name {clk CLK} {
        set iterm [$inst findITerm $name]
        if {$iterm ne "NULL"} {
            return $iterm
        }
    }
    return NULL
}

# Disconnects the clock pins of the given instances. Returns a list of
# {iterm net} pairs, net being the net that the pin was on.
proc detach_clock_pins {insts} {
    set detached {}
    foreach inst $insts {
        set iterm [clock_iterm $inst]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
            error "[$inst getName] has no connected clock pin"
        }
        lappend detached [list $iterm [$iterm getNet]]
        $iterm disconnect
    }
    return $detached
}

proc instances_of_master {pattern} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match $pattern [[$inst getMaster] getName]]} {
            lappend found $inst
        }
    }
    return [lsort -command compare_names $found]
}

# Flops clocked straight from the clock port net, ahead of every gate.
proc ungated_flops {port_name} {
    set net [[ord::get_db_block] findNet $port_name]
    set bterm [[ord::get_db_block] findBTerm $port_name]
    if {$bterm ne "NULL"} {
        set net [$bterm getNet]
    }
    set flops {}
    foreach iterm [$net getITerms] {
        set master [[$iterm getInst] getMaster]
        if {[$master isSequential] && ![string match ICG* [$master getName]]} {
            lappend flops [$iterm getInst]
        }
    }
    return $flops
}

# ----------------------------------------------------------------------------
# Arrivals
# ----------------------------------------------------------------------------
# Late arrival in ps of the rising edge of clock at a pin, over the loaded
# corners; "" where it does not arrive upright.
proc late_clock_arrival {pin_name clock} {
    set pin [sta::find_pin $pin_name]
    if {$pin eq "" || $pin eq "NULL"} {
        error "pin $pin_name not found"
    }
    set latest ""
    foreach vertex [$pin vertices] {
        if {$vertex eq "NULL"} continue
        set paths [$vertex path_iterator rise max]
        while {[$paths has_next]} {
            set path [$paths next]
            if {![regexp {^\S+ \S+ \S+ (\S+) ([v^]) \(clock (?:prop|ideal)\)} [$path tag] -> name mark]} continue
            if {$name ne $clock || $mark ne "^"} continue
            set time [sta::time_sta_ui [$path arrival]]
            if {$latest eq "" || $time > $latest} {
                set latest $time
            }
        }
        $paths finish
    }
    return $latest
}

proc iterm_pin_name {iterm} {
    return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# Register clock pins reached by clock: every flop but the clock gates and
# the macros.
proc register_arrivals {clock} {
    sta::worst_slack_cmd max
    set arrivals {}
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {![$master isSequential] || [$master isBlock] || [string match ICG* [$master getName]]} continue
        set iterm [clock_iterm $inst]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
        set time [late_clock_arrival [iterm_pin_name $iterm] $clock]
        if {$time ne ""} {
            lappend arrivals [list [iterm_pin_name $iterm] $time]
        }
    }
    return $arrivals
}

proc mean_of {values} {
    return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# Mean late arrival of the given pins.
proc mean_arrival {pin_names clock} {
    sta::worst_slack_cmd max
    set times {}
    foreach name $pin_names {
        set time [late_clock_arrival $name $clock]
        if {$time eq ""} {
            error "$clock does not reach $name"
        }
        lappend times $time
    }
    return [mean_of $times]
}

# ----------------------------------------------------------------------------
# Delay branches
# ----------------------------------------------------------------------------
set ::branch_repeat_um 100.0

# Hangs the detached pins on a branch from source_net: a buffer at the
# centre of the sinks, and a chain of buffers ahead of it, spread from the
# source's driver towards the sinks, long enough that the sinks' mean late
# arrival comes within half a stage of target_ps. The stage delay is
# measured with one and two stages, the chain sized from it, and corrected
# by single stages. Returns the branch's buffers.
proc build_delay_branch {name iterms source_net clock target_ps {buffer BUFx4_ASAP7_75t_L} {leaf_buffer ""} {max_stages 24}} {
    set block [ord::get_db_block]
    set sum_x 0
    set sum_y 0
    foreach iterm $iterms {
        lassign [iterm_location $iterm] x y
        incr sum_x $x
        incr sum_y $y
    }
    set sink [list [expr {$sum_x / [llength $iterms]}] [expr {$sum_y / [llength $iterms]}]]
    set driver [driver_location $source_net]
    set master [[ord::get_db] findMaster $buffer]
    set pins [lmap iterm $iterms {iterm_pin_name $iterm}]

    # The last stage drives the sinks from their centre, or with a leaf
    # buffer given, one leaf beside each sink.
    set net [odb::dbNet_create $block ${name}_net0]
    $net setSigType CLOCK
    set leaf_master [expr {$leaf_buffer eq "" ? "" : [[ord::get_db] findMaster $leaf_buffer]}]
    set index 0
    foreach iterm $iterms {
        if {$leaf_master eq ""} {
            $iterm connect $net
            continue
        }
        set leaf_net [odb::dbNet_create $block ${name}_leaf_net$index]
        $leaf_net setSigType CLOCK
        $iterm connect $leaf_net
        set leaf [odb::dbInst_create $block $leaf_master ${name}_leaf$index]
        [$leaf findITerm Y] connect $leaf_net
        [$leaf findITerm A] connect $net
        place_on_row $leaf {*}[pin_location $iterm]
        incr index
    }
    set inst [odb::dbInst_create $block $master ${name}_buf0]
    [$inst findITerm Y] connect $net
    [$inst findITerm A] connect $source_net
    place_on_row $inst {*}$sink
    set ::branch_buffers($name) [list $inst]

    # Repeaters every repeat_um from the source's driver to the sinks; the
    # fastest the branch can be.
    set block_dbu [$block getDbUnitsPerMicron]
    set distance [expr {(abs([lindex $driver 0] - [lindex $sink 0]) + abs([lindex $driver 1] - [lindex $sink 1])) / double($block_dbu)}]
    set repeaters [expr {int(ceil($distance / $::branch_repeat_um)) - 1}]
    if {$repeaters > 0} {
        add_branch_stages $name $source_net $master $sink $driver $repeaters
    }
    set time [branch_arrival $name $pins $clock $target_ps]
    if {$time > $target_ps} {
        puts [format "WARNING: %s arrives at %.1f ps at the fastest, after its target %.1f" $name $time $target_ps]
        return $::branch_buffers($name)
    }
    # Then single stages to measure the step, and the rest at once.
    add_branch_stages $name $source_net $master $sink $driver 1
    set next [branch_arrival $name $pins $clock $target_ps]
    set step [expr {$next - $time}]
    if {$step < 5.0} {
        error [format "%s: one more stage moved the arrival by %.1f ps" $name $step]
    }
    set time $next
    for {set round 0} {$round < 4} {incr round} {
        set missing [expr {int(floor(($target_ps - $time) / $step + 0.5))}]
        if {$missing == 0} break
        set stages [llength $::branch_buffers($name)]
        if {$stages + $missing > $max_stages} {
            error "$name would need [expr {$stages + $missing}] stages to reach $target_ps ps"
        }
        if {$missing > 0} {
            add_branch_stages $name $source_net $master $sink $driver $missing
        } elseif {$stages + $missing >= 1} {
            remove_branch_stages $name $source_net [expr {-$missing}]
        } else {
            break
        }
        set time [branch_arrival $name $pins $clock $target_ps]
    }
    return $::branch_buffers($name)
}

proc branch_arrival {name pins clock target_ps} {
    estimate_parasitics -placement
    set time [mean_arrival $pins $clock]
    puts [format "%s: %d stages, mean arrival %.1f ps, target %.1f" \
        $name [llength $::branch_buffers($name)] $time $target_ps]
    return $time
}

# Adds count stages between the source net and the head of the chain. The
# chain's stages are spread evenly from the sinks towards the driver.
proc add_branch_stages {name source_net master sink driver count} {
    set block [ord::get_db_block]
    for {set i 0} {$i < $count} {incr i} {
        set stage [llength $::branch_buffers($name)]
        set head [lindex $::branch_buffers($name) end]
        set head_input [$head findITerm A]
        set net [odb::dbNet_create $block ${name}_net$stage]
        $net setSigType CLOCK
        $head_input disconnect
        $head_input connect $net
        set inst [odb::dbInst_create $block $master ${name}_buf$stage]
        [$inst findITerm Y] connect $net
        [$inst findITerm A] connect $source_net
        lappend ::branch_buffers($name) $inst
    }
    set stages [llength $::branch_buffers($name)]
    for {set stage 1} {$stage < $stages} {incr stage} {
        set fraction [expr {0.9 * double($stage) / ($stages - 1)}]
        place_on_row [lindex $::branch_buffers($name) $stage] \
            [expr {int([lindex $sink 0] + ([lindex $driver 0] - [lindex $sink 0]) * $fraction)}] \
            [expr {int([lindex $sink 1] + ([lindex $driver 1] - [lindex $sink 1]) * $fraction)}]
    }
}

# Removes count stages at the head of the chain.
proc remove_branch_stages {name source_net count} {
    for {set i 0} {$i < $count} {incr i} {
        set head [lindex $::branch_buffers($name) end]
        set output_net [[$head findITerm Y] getNet]
        set next [lindex $::branch_buffers($name) end-1]
        set next_input [$next findITerm A]
        $next_input disconnect
        odb::dbInst_destroy $head
        odb::dbNet_destroy $output_net
        $next_input connect $source_net
        set ::branch_buffers($name) [lrange $::branch_buffers($name) 0 end-1]
    }
}

# The net of a clock-tree buffer below root_net, within reach of the sinks,
# whose late arrival at the buffer's output is the latest that still leaves
# room for one stage (stage_ps) before target_ps. Nets farther than reach_um
# from the sinks' centre are passed over.
proc tap_net_for {iterms root_net clock target_ps stage_ps reach_um} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set sum_x 0
    set sum_y 0
    foreach iterm $iterms {
        lassign [iterm_location $iterm] x y
        incr sum_x $x
        incr sum_y $y
    }
    set sink_x [expr {$sum_x / [llength $iterms]}]
    set sink_y [expr {$sum_y / [llength $iterms]}]
    sta::worst_slack_cmd max
    set best ""
    set best_time ""
    set nets [list $root_net]
    set seen {}
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {![string match BUF* [[$inst getMaster] getName]]} continue
            set output [$inst findITerm Y]
            set next [$output getNet]
            if {$next eq "NULL" || [$next getId] in $seen} continue
            lappend seen [$next getId]
            lappend nets $next
            lassign [iterm_location $output] x y
            set distance [expr {(abs($x - $sink_x) + abs($y - $sink_y)) / double($dbu)}]
            if {$distance > $reach_um} continue
            set time [late_clock_arrival [iterm_pin_name $output] $clock]
            if {$time eq "" || $time + $stage_ps > $target_ps} continue
            if {$best eq "" || $time > $best_time} {
                set best $next
                set best_time $time
            }
        }
    }
    if {$best eq ""} {
        error "no clock net within $reach_um um of the sinks arrives before [expr {$target_ps - $stage_ps}] ps"
    }
    puts [format "tap for the branch: %s, late arrival %.1f ps" [$best getName] $best_time]
    return $best
}

# Centre of a pin's shapes; of the instance where it has none.
proc pin_location {iterm} {
    set box [$iterm getBBox]
    if {[$box dx] == 0 && [$box dy] == 0} {
        return [iterm_location $iterm]
    }
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc driver_location {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [iterm_location $iterm]
        }
    }
    foreach bterm [$net getBTerms] {
        set box [$bterm getBBox]
        return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
    error "net [$net getName] has no driver"
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------
# Insertion of the registers and of each listed group, with the clock slew
# at every clock pin, into file.
proc report_clock_arrivals {file clock groups} {
    set arrivals [register_arrivals $clock]
    set times [lmap entry $arrivals {lindex $entry 1}]
    set handle [open $file w]
    puts $handle [format "%-28s %6s %9s %9s %9s %9s" Sinks Pins Earliest Latest Mean Skew]
    set register_mean [mean_of $times]
    set low [tcl::mathfunc::min {*}$times]
    set high [tcl::mathfunc::max {*}$times]
    puts $handle [format "%-28s %6d %9.1f %9.1f %9.1f %9.1f" registers [llength $times] $low $high $register_mean [expr {$high - $low}]]
    foreach {group pins} $groups {
        set group_times [lmap pin $pins {late_clock_arrival $pin $clock}]
        set group_low [tcl::mathfunc::min {*}$group_times]
        set group_high [tcl::mathfunc::max {*}$group_times]
        set group_mean [mean_of $group_times]
        puts $handle [format "%-28s %6d %9.1f %9.1f %9.1f %9.1f  offset %+.1f" $group [llength $pins] \
            $group_low $group_high $group_mean [expr {$group_high - $group_low}] [expr {$group_mean - $register_mean}]]
    }
    close $handle
    return $register_mean
}

# ----------------------------------------------------------------------------
# Register gates as tree leaves
# ----------------------------------------------------------------------------
# A register gate in front of a tree of its own adds a stage to the flops
# behind it. Instead the register tree is built as if the flops were
# ungated. Then the leaf buffers below each tree net are removed, and their
# flops are grouped again by register gate, near neighbours together, at
# most a leaf's worth and a leaf's span to a group. Each group of a gate
# gets a copy of that gate, and each group of ungated flops a leaf buffer,
# all on that tree net.
# A gate thus stands where a leaf buffer stood. The gates at the clock pin
# (those on the port net) are not touched.
proc register_gates {port_name} {
    set port_net [[[ord::get_db_block] findBTerm $port_name] getNet]
    set gates {}
    foreach gate [instances_of_master ICG*] {
        if {[[$gate findITerm CLK] getNet] ne $port_net} {
            lappend gates $gate
        }
    }
    return $gates
}

# Moves every flop of every register gate onto the gate's own clock net and
# takes the gate off it. Fills ::gate_of (flop name to gate).
proc bypass_register_gates {port_name} {
    global gate_of
    array unset gate_of
    set gates [register_gates $port_name]
    foreach gate $gates {
        set clock_net [[$gate findITerm CLK] getNet]
        set output [[$gate findITerm GCLK] getNet]
        foreach iterm [$output getITerms] {
            if {![$iterm isInputSignal]} continue
            set gate_of([[$iterm getInst] getName]) $gate
            $iterm disconnect
            $iterm connect $clock_net
        }
        [$gate findITerm CLK] disconnect
    }
    puts "register gates: [llength $gates] taken off the tree, [array size gate_of] flops on their gates' clocks"
    return $gates
}

proc is_dummy_load {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            return 0
        }
    }
    return 1
}

# Groups of at most max_sinks {pin x y} entries whose bounding box is at
# most max_span_um wide and high together, halving along the wider side.
proc compact_groups {entries max_sinks max_span_um} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set xs [lmap entry $entries {lindex $entry 1}]
    set ys [lmap entry $entries {lindex $entry 2}]
    set width  [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {[llength $entries] <= $max_sinks && ($width + $height) <= $max_span_um * $dbu} {
        return [list $entries]
    }
    set index [expr {$width >= $height ? 1 : 2}]
    set sorted [lsort -integer -index $index $entries]
    set half [expr {[llength $sorted] / 2}]
    return [concat [compact_groups [lrange $sorted 0 $half-1] $max_sinks $max_span_um] \
                   [compact_groups [lrange $sorted $half end] $max_sinks $max_span_um]]
}

proc insert_register_gates {gates gate_master_name max_sinks max_span_um} {
    global gate_of
    set block [ord::get_db_block]
    set gate_master [[ord::get_db] findMaster $gate_master_name]
    if {$gate_master eq "NULL"} {
        error "no clock gate master $gate_master_name"
    }

    # Leaf buffers (those driving flops), by the net that drives them
    set leaves [dict create]
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {![$master isSequential] || [$master isBlock] || [string match ICG* [$master getName]]} continue
        set iterm [clock_iterm $inst]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
        foreach driver [[$iterm getNet] getITerms] {
            if {[$driver isOutputSignal] && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
                set leaf [$driver getInst]
                dict set leaves [[$leaf findITerm A] getNet] $leaf 1
            }
        }
    }

    # The leaf buffers are removed. Ungated flops are grouped again by the
    # tree net that drove their leaf buffer; the flops of each register gate
    # over all the tree nets that drove them, since the tree nets' leaves
    # arrive together. Grouping a gate's flops leaf by leaf gave 1.6 times
    # as many gate copies as leaf buffers, and so heavier tree nets.
    set ungated [dict create]
    set gated [dict create]
    set removed 0
    set leaf_master ""
    foreach source [dict keys $leaves] {
        foreach leaf [dict keys [dict get $leaves $source]] {
            set leaf_master [$leaf getMaster]
            set output [[$leaf findITerm Y] getNet]
            foreach iterm [$output getITerms] {
                if {![$iterm isInputSignal]} continue
                set inst [$iterm getInst]
                if {[is_dummy_load $inst]} {
                    odb::dbInst_destroy $inst
                    continue
                }
                set name [$inst getName]
                set entry [concat [list $iterm] [iterm_location $iterm] [list $source]]
                if {[info exists gate_of($name)]} {
                    dict lappend gated $gate_of($name) $entry
                } else {
                    dict lappend ungated $source $entry
                }
                $iterm disconnect
            }
            odb::dbInst_destroy $leaf
            odb::dbNet_destroy $output
            incr removed
        }
    }

    # Each group of at most max_sinks flops within max_span_um gets a gate
    # copy (or, ungated, a leaf buffer) at its centre, on the tree net that
    # drove most of its flops.
    set copies 0
    set buffers 0
    set groups {}
    foreach source [dict keys $ungated] {
        foreach cluster [compact_groups [dict get $ungated $source] $max_sinks $max_span_um] {
            lappend groups [list "" $cluster]
        }
    }
    foreach gate [dict keys $gated] {
        foreach cluster [compact_groups [dict get $gated $gate] $max_sinks $max_span_um] {
            lappend groups [list $gate $cluster]
        }
    }
    foreach group $groups {
        lassign $group gate cluster
        set votes [dict create]
        foreach entry $cluster {
            dict incr votes [lindex $entry 3]
        }
        set source ""
        set best 0
        foreach net [dict keys $votes] {
            if {[dict get $votes $net] > $best} {
                set source $net
                set best [dict get $votes $net]
            }
        }
        if {$gate eq ""} {
            incr buffers
            set cell [odb::dbInst_create $block $leaf_master "clkleaf_$buffers"]
            set net [odb::dbNet_create $block "clkleaf_${buffers}_net"]
            [$cell findITerm A] connect $source
            [$cell findITerm Y] connect $net
        } else {
            incr copies
            set cell [odb::dbInst_create $block $gate_master "[$gate getName]_leaf$copies"]
            set net [odb::dbNet_create $block "[[[$gate findITerm GCLK] getNet] getName]_leaf$copies"]
            [$cell findITerm CLK] connect $source
            [$cell findITerm ENA] connect [[$gate findITerm ENA] getNet]
            [$cell findITerm SE] connect [[$gate findITerm SE] getNet]
            [$cell findITerm GCLK] connect $net
        }
        $net setSigType CLOCK
        foreach entry $cluster {
            [lindex $entry 0] connect $net
        }
        set x [expr {round([mean_of [lmap entry $cluster {lindex $entry 1}]])}]
        set y [expr {round([mean_of [lmap entry $cluster {lindex $entry 2}]])}]
        place_on_row $cell $x $y
    }

    foreach gate $gates {
        set output [[$gate findITerm GCLK] getNet]
        odb::dbInst_destroy $gate
        odb::dbNet_destroy $output
    }
    puts [format "register gates: %d placed as %d leaf copies (%s), %d leaf buffers replaced by %d" \
        [llength $gates] $copies $gate_master_name $removed $buffers]
    return $copies
}

# Drivers of the tree nets that now drive gate copies and leaf buffers
# take the given buffer: a gate copy's clock pin loads its net more than
# the leaf buffer it replaced.
proc size_leaf_drivers {buffer} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster $buffer]
    set nets [dict create]
    foreach inst [$block getInsts] {
        if {[string match ICG* [[$inst getMaster] getName]]} {
            set net [[$inst findITerm CLK] getNet]
        } elseif {[string match clkleaf_* [$inst getName]]} {
            set net [[$inst findITerm A] getNet]
        } else {
            continue
        }
        if {$net ne "NULL"} {
            dict set nets $net 1
        }
    }
    set resized 0
    foreach net [dict keys $nets] {
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} continue
            set driver [$iterm getInst]
            if {[string match clkbuf_* [$driver getName]] && [$driver getMaster] ne $master} {
                $driver swapMaster $master
                incr resized
            }
        }
    }
    puts "leaf drivers: $resized of [dict size $nets] tree nets' drivers now $buffer"
    return $resized
}

# Clock pins of the flops below a clock net, through buffers and gates
proc flop_pins_below {net} {
    set pins {}
    set queue [list $net]
    while {[llength $queue]} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set master [[$iterm getInst] getMaster]
            if {[string match ICG* [$master getName]] || [string match BUF* [$master getName]]} {
                foreach output [[$iterm getInst] getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend queue [$output getNet]
                    }
                }
            } elseif {[$master isSequential] && ![$master isBlock]} {
                lappend pins [iterm_pin_name $iterm]
            }
        }
    }
    return $pins
}
