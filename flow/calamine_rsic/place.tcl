# ============================================================================
# place.tcl
# Top-level placement, scan stitching and repair
# ============================================================================

load_stage 3_pdn
read_flow_constraints
set_wire_parasitics
set_routing_layers -signal $min_routing_layer-$max_routing_layer \
    -clock $min_clock_routing_layer-$max_routing_layer
set_dont_use [get_lib_cells $resizer_dont_use]

# ----------------------------------------------------------------------------
# Global placement
# ----------------------------------------------------------------------------
global_placement -density 0.75

# ----------------------------------------------------------------------------
# Reset synchronizers
# ----------------------------------------------------------------------------
# The placer pulls each reset synchronizer to its reset pin on the west edge,
# about 350 um from the spine, where the tree builder gives it a clock branch
# of its own that sets the flat skew at FF. Both resets are asynchronous and
# bounded by a set_max_delay, so the long wire belongs on the reset input.
# The synchronizer registers go to the centre of the registers of their
# clock in the spine column, and the legaliser finds them a site. Where the
# placer leaves none of the clock's registers in the spine column (the
# clk_reg side of the register bridge, whose holding registers sample the
# port on the west edge directly, can lie wholly in the west channel), they
# go to the centre of all its registers.
proc move_synchronizers {pattern clock_port file} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set clock_net [[$block findBTerm $clock_port] getNet]
    set spine_low  0
    set spine_high [[$block getDieArea] xMax]
    set middle [expr {$spine_high / 2}]
    foreach copy [macro_instances] {
        set box [$copy getBBox]
        if {[$box xMax] <= $middle} {
            set spine_low [expr {max($spine_low, [$box xMax])}]
        } else {
            set spine_high [expr {min($spine_high, [$box xMin])}]
        }
    }
    # Sums over the registers in the spine column (index 0) and over all
    # (index 1)
    set sum_x {0.0 0.0}
    set sum_y {0.0 0.0}
    set count {0 0}
    set synchronizers {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || ![$master isSequential]} continue
        set clock_pin [$inst findITerm CLK]
        if {$clock_pin eq "NULL" || [$clock_pin getNet] ne $clock_net} continue
        if {[string match $pattern [$inst getName]]} {
            lappend synchronizers $inst
            continue
        }
        lassign [$inst getLocation] x y
        set in_spine [expr {$x >= $spine_low && $x <= $spine_high}]
        foreach index [expr {$in_spine ? {0 1} : {1}}] {
            lset sum_x $index [expr {[lindex $sum_x $index] + $x}]
            lset sum_y $index [expr {[lindex $sum_y $index] + $y}]
            lset count $index [expr {[lindex $count $index] + 1}]
        }
    }
    if {[llength $synchronizers] == 0 || [lindex $count 1] == 0} {
        error "no synchronizer ($pattern) or no other register on $clock_port"
    }
    set index [expr {[lindex $count 0] ? 0 : 1}]
    set where [expr {$index ? "registers, all of the clock, none in the spine column" : "registers in the spine column"}]
    set total [lindex $count $index]
    set x [expr {round([lindex $sum_x $index] / $total)}]
    set y [expr {round([lindex $sum_y $index] / $total)}]
    set out [open $file a]
    foreach inst $synchronizers {
        lassign [$inst getLocation] old_x old_y
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
        puts $out [format "%-48s %s from (%.1f, %.1f) to (%.1f, %.1f), centre of %d %s" \
            [$inst getName] $clock_port [expr {$old_x / double($dbu)}] [expr {$old_y / double($dbu)}] \
            [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] $total $where]
    }
    close $out
}

# ----------------------------------------------------------------------------
# Core-clock registers in the spine column
# ----------------------------------------------------------------------------
# The core clock's tree covers the spine column, and the partitions take it
# at their pins there. The register port's pins lie on the west edge, and
# the placer can pull the register bridge's clk_core side (its read-data
# holding register, the access fields and the request synchronizer) along
# with its clk_reg side into the west channel, up to 300 um from the spine:
# in the first layout with the bridge's fields taken with the request's
# sample, the tree's branch there put those 32 read-data registers 111.5 ps
# early at FF (flat skew, limit 100 ps) and their clock pins at 62.8 ps of
# slew at TT (limit 60 ps). Every register and clock gate of clk_core that
# lies outside the spine column therefore goes to its nearer edge, at its
# own height, and the legaliser finds it a site. The wires that this makes
# long are clock-domain crossings into clk_reg, each bounded by a
# set_max_delay of 1000 ps.
proc move_into_spine {clock_port file} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set clock_net [[$block findBTerm $clock_port] getNet]
    lassign [spine_column] spine_low spine_high
    # The clock's nets: the port's, and those of the clock gates on it
    set nets [list $clock_net]
    set gates {}
    foreach iterm [$clock_net getITerms] {
        set inst [$iterm getInst]
        if {[string match ICG* [[$inst getMaster] getName]]} {
            lappend gates $inst
            set out [$inst findITerm GCLK]
            if {$out ne "NULL" && [$out getNet] ne "NULL"} {
                lappend nets [$out getNet]
            }
        }
    }
    set out [open $file a]
    set moved 0
    foreach net $nets {
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            set master [$inst getMaster]
            if {[$master isBlock] || ![$master isSequential] || [$iterm isOutputSignal]} continue
            lassign [$inst getLocation] x y
            set width [$master getWidth]
            if {$x >= $spine_low && $x + $width <= $spine_high} continue
            set new_x [expr {$x < $spine_low ? $spine_low : $spine_high - $width}]
            $inst setLocation $new_x $y
            $inst setPlacementStatus PLACED
            incr moved
            puts $out [format "%-48s %s from (%.1f, %.1f) to (%.1f, %.1f), into the spine column" \
                [$inst getName] $clock_port [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] \
                [expr {$new_x / double($dbu)}] [expr {$y / double($dbu)}]]
        }
    }
    close $out
    puts "place: $moved registers and clock gates of $clock_port moved into the spine column"
}

# The spine column: between the west copies' east edge and the east
# copies' west edge
proc spine_column {} {
    set block [ord::get_db_block]
    set spine_low  0
    set spine_high [[$block getDieArea] xMax]
    set middle [expr {$spine_high / 2}]
    foreach copy [macro_instances] {
        set box [$copy getBBox]
        if {[$box xMax] <= $middle} {
            set spine_low [expr {max($spine_low, [$box xMax])}]
        } else {
            set spine_high [expr {min($spine_high, [$box xMin])}]
        }
    }
    return [list $spine_low $spine_high]
}

set file $report_dir/place.synchronizers.txt
file delete $file
move_into_spine clk_core $file
move_synchronizers u_core_reset* clk_core $file
move_synchronizers u_reg_reset* clk_reg $file

# ----------------------------------------------------------------------------
# Scan enable and chains
# ----------------------------------------------------------------------------
join_scan_enable

# The library's test for a synchronizer's first stage (flow/lib/scan.tcl)
# looks at the driver of the flop's D: an asynchronous port, or a scan flop
# of another clock. SDFH has only QN, so the D of a data synchronizer comes
# through an inverter, and the test did not see u_reg_bridge's request
# synchronizer: chain 33 of the rebuilt top ended on its first stage
# (signoff's crossings; Run record: top rebuild). The partition has no data
# synchronizer, and the library stays as its stamps hold it, so the top
# widens the test here: the D net is followed back through inverters and
# buffers before the driver is judged.
rename is_first_stage library_is_first_stage
proc is_first_stage {inst clock asynchronous_ports} {
    if {[library_is_first_stage $inst $clock $asynchronous_ports]} {
        return 1
    }
    set net [[$inst findITerm D] getNet]
    for {set depth 0} {$net ne "NULL" && $depth < 4} {incr depth} {
        if {[llength [$net getBTerms]]} {
            foreach bterm [$net getBTerms] {
                if {[$bterm getName] in $asynchronous_ports} {
                    return 1
                }
            }
            return 0
        }
        set output [$net getFirstOutput]
        if {$output eq "NULL"} {
            return 0
        }
        set driver [$output getInst]
        set master [[$driver getMaster] getName]
        if {[[$driver getMaster] isSequential]} {
            set driver_clock [$driver findITerm CLK]
            return [expr {$driver_clock ne "NULL" && [clock_port $driver_clock] ne $clock}]
        }
        if {![string match INV* $master] && ![string match BUF* $master]} {
            return 0
        }
        set net [[$driver findITerm A] getNet]
    }
    return 0
}
# The partitions hold chains 0 to 31. The spine's clk_core flops form chains
# 32 to 35 and its clk_reg flops chain 36.
set core_inputs  {}
set core_outputs {}
for {set chain 32} {$chain < 36} {incr chain} {
    lappend core_inputs  "scan_in\[$chain\]"
    lappend core_outputs "scan_out\[$chain\]"
}
stitch_scan_chains [list \
    [list clk_core $core_inputs $core_outputs] \
    [list clk_reg {scan_in[36]} {scan_out[36]}]] $asynchronous_ports

# A buffer at every port, so that no port meets a partition pin or a register
# directly (signoff's port_buffers found 36 such ports on the first routed
# top: the resets, the scan outputs).
buffer_ports

# ----------------------------------------------------------------------------
# Repair and legalisation
# ----------------------------------------------------------------------------
# Nets of more than 100 loads get a tree of BUFx4 clusters of 24 first.
build_fanout_trees 100 24 BUFx4_ASAP7_75t_L
estimate_parasitics -placement
repair_design
detailed_placement
estimate_parasitics -placement
report_stage place_design

# Timing repair is bounded, because paths that miss by a large margin are
# for the RTL to fix and the resizer spends hours on them.
repair_timing -setup -setup_margin 0 -max_iterations 200
detailed_placement
optimize_mirroring
check_placement -verbose
check_macros

# ----------------------------------------------------------------------------
# Checks and reports
# ----------------------------------------------------------------------------
estimate_parasitics -placement
check_constrained place
report_stage place
save_stage 4_place
