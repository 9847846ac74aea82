# ============================================================================
# fanout.tcl
# Placement-aware buffer trees for high-fanout signal nets
# ============================================================================

# The resizer rebuilds a Steiner tree of the whole net after every buffer it
# adds, which never finishes on scan_en (one SE pin per flop) or a partition
# reset. Such nets are split here by recursive bisection of their sinks into
# clusters, each driven by a buffer at its centre, level by level until the
# driver sees at most one cluster. The resizer then sizes and repairs
# nets of ordinary fanout.

proc iterm_location {iterm} {
    set box [[$iterm getInst] getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Splits {pin x y} entries into groups of at most size, halving along the
# wider side each time.
proc bisect_sinks {sinks size} {
    if {[llength $sinks] <= $size} {
        return [list $sinks]
    }
    set xs [lmap entry $sinks {lindex $entry 1}]
    set ys [lmap entry $sinks {lindex $entry 2}]
    set width  [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set index [expr {$width >= $height ? 1 : 2}]
    set sorted [lsort -integer -index $index $sinks]
    set half [expr {[llength $sorted] / 2}]
    return [concat [bisect_sinks [lrange $sorted 0 $half-1] $size] \
                   [bisect_sinks [lrange $sorted $half end] $size]]
}

proc place_on_row {inst x y} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set master [$inst getMaster]
    set x [expr {max([$core xMin], min($x, [$core xMax] - [$master getWidth]))}]
    set y [expr {max([$core yMin], min($y, [$core yMax] - [$master getHeight]))}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
}

# Builds the tree of one net. Sinks are the net's input pins; the driver
# keeps its own net, which ends up feeding the top buffers.
proc build_fanout_tree {net buffer size} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster $buffer]
    set name [$net getName]
    set sinks {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend sinks [list $iterm {*}[iterm_location $iterm]]
        }
    }
    set level 0
    while {[llength $sinks] > $size} {
        set drivers {}
        set group 0
        foreach cluster [bisect_sinks $sinks $size] {
            set label "fanout_${level}_${group}_[$net getId]"
            # Instance and net names differ, as a Verilog netlist needs.
            set inst [odb::dbInst_create $block $master ${label}_buf]
            set branch [odb::dbNet_create $block ${label}_net]
            set sum_x 0
            set sum_y 0
            foreach entry $cluster {
                lassign $entry iterm x y
                $iterm disconnect
                $iterm connect $branch
                incr sum_x $x
                incr sum_y $y
            }
            set count [llength $cluster]
            place_on_row $inst [expr {$sum_x / $count}] [expr {$sum_y / $count}]
            [$inst findITerm Y] connect $branch
            set input [$inst findITerm A]
            $input connect $net
            lappend drivers [list $input {*}[iterm_location $input]]
            incr group
        }
        set sinks $drivers
        incr level
    }
    return $level
}

# Trees for every signal net above the fanout limit that feeds no clock pin.
proc build_fanout_trees {limit size buffer} {
    global report_dir
    set handle [open $report_dir/fanout_trees.txt w]
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] ne "SIGNAL"} continue
        set loads [llength [$net getITerms]]
        if {$loads <= $limit} continue
        set clocked 0
        foreach iterm [$net getITerms] {
            if {[[$iterm getMTerm] getName] in {CLK clk}} {
                set clocked 1
                break
            }
        }
        if {$clocked} continue
        set levels [build_fanout_tree $net $buffer $size]
        puts $handle [format "%-60s %6d loads %d levels" [$net getName] $loads $levels]
    }
    close $handle
}
