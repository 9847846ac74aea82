# ============================================================================
# clock.tcl
# Antenna partition clock tree
# ============================================================================

source $flow_root/flow/lib/clocking.tcl

# SRAM clock pins ahead of the registers at SS, and the hold margin that
# repair leaves over the 8 ps uncertainty (flat timing reads hold inside a
# partition a few ps worse than the partition alone).
set sram_clock_offset 80
set hold_margin       10

load_stage 4_place {slow fast}
read_flow_constraints
set_wire_parasitics
set_wire_rc -clock -layer M5
set_routing_layers -signal $min_routing_layer-$max_routing_layer \
    -clock $min_clock_routing_layer-$max_routing_layer
set_dont_use [get_lib_cells $resizer_dont_use]

# ----------------------------------------------------------------------------
# Sinks kept off the tree
# ----------------------------------------------------------------------------
# The SRAM clock pins get a branch of their own with the planned offset
# ahead of the registers (hold on the SRAM inputs at FF), and the ungated
# rst and clk_enable port registers one that matches the registers behind
# the gates, since the skew limit counts them too.
set srams [macro_instances]
set sram_detached [detach_clock_pins $srams]
set sram_nets [lsort -unique [lmap entry $sram_detached {[lindex $entry 1] getName}]]
if {[llength $sram_nets] != 1} {
    error "SRAM clock pins are on [llength $sram_nets] nets: $sram_nets"
}
set sram_gate ""
foreach iterm [[lindex $sram_detached 0 1] getITerms] {
    if {[$iterm isOutputSignal]} {
        set sram_gate [$iterm getInst]
    }
}
if {$sram_gate eq "" || ![string match ICG* [[$sram_gate getMaster] getName]]} {
    error "the SRAM clock net $sram_nets is not driven by a clock gate"
}
set ungated [ungated_flops $clock_port]
if {[llength $ungated] == 0} {
    error "no ungated port register on $clock_port"
}
set ungated_detached [detach_clock_pins $ungated]
puts "SRAM clock pins: [llength $srams] behind [$sram_gate getName]; ungated registers: [lmap inst $ungated {$inst getName}]"

# ----------------------------------------------------------------------------
# Clock gates
# ----------------------------------------------------------------------------
# The pin drives the slot and pass gates and the ungated branch with no tree
# of its own, and each gate's output net gets a tree. The register gates
# below them are taken off while the tree is built and then take the place
# of the leaf buffers (register_gates in clocking.tcl), so that gated flops
# keep the ungated insertion.
# The slot and pass gates at the clock pin are synthesized as the RTL's
# RVT cell of the smallest drive. They take the SLVT cell of twice the
# drive, which brought the registers' mean arrival 27 ps earlier at SS
# on the tree of the first gated build, with the pin driven as the top
# drives it; larger gates load the pin's long wire more and gained less
# (Run record: register clock gating, section 3.3).
set port_net [[[ord::get_db_block] findBTerm $clock_port] getNet]
set root_gate_master [[ord::get_db] findMaster ICGx2_ASAP7_75t_SL]
foreach gate [instances_of_master ICG*] {
    if {[[$gate findITerm CLK] getNet] eq $port_net} {
        $gate swapMaster $root_gate_master
        puts "clock gate [$gate getName] at the pin: [$root_gate_master getName]"
    }
}
set register_gates [bypass_register_gates $clock_port]
set gate_nets {}
foreach gate [instances_of_master ICG*] {
    if {$gate ni $register_gates} {
        lappend gate_nets [[[$gate findITerm GCLK] getNet] getName]
    }
}

# ----------------------------------------------------------------------------
# Register tree
# ----------------------------------------------------------------------------
# The tree is built of SLVT buffers: LVT ones gave 366 ps of mean insertion
# at SS against the planned 260 (Run record: partition clock tree).
clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_SL \
    -buf_list {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12_ASAP7_75t_SL} \
    -sink_clustering_enable -clk_nets [join $gate_nets " "]
# The release 1.1 tree's leaf buffers drove 5 to 14 flops. A group is also
# kept within 40 um of width and height together. The tree nets above the
# copies then drive up to about 40 clock pins, so their drivers take the
# largest tree buffer.
insert_register_gates $register_gates ICGx5_ASAP7_75t_SL 14 40
size_leaf_drivers BUFx16f_ASAP7_75t_SL
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# The slot tree is two levels shallower than the pass tree, so its root gets
# a delay branch that brings its flops to 20 ps ahead of the pass tree's
# mean at SS. The branch's lightly loaded stages run relatively slower at
# FF than the tree's, so full matching at SS left the slot tree up to 28 ps
# late at FF, where hold on the pass-to-slot paths is short.
set slot_tree_lead 20
set slot_gate ""
foreach gate [instances_of_master ICG*] {
    if {$gate ne $sram_gate && [[$gate findITerm CLK] getNet] eq [[$sram_gate findITerm CLK] getNet]} {
        set slot_gate $gate
    }
}
set slot_net [[$slot_gate findITerm GCLK] getNet]
set slot_mean [mean_arrival [flop_pins_below $slot_net] $clock_name]
set pass_mean [mean_arrival [flop_pins_below [[$sram_gate findITerm GCLK] getNet]] $clock_name]
puts [format "slot tree mean %.1f ps, pass tree mean %.1f ps" $slot_mean $pass_mean]
set slot_roots {}
foreach iterm [$slot_net getITerms] {
    if {[$iterm isInputSignal]} {
        lappend slot_roots $iterm
    }
}
set root_arrival [mean_arrival [lmap iterm $slot_roots {iterm_pin_name $iterm}] $clock_name]
foreach iterm $slot_roots {
    $iterm disconnect
}
build_delay_branch slot_delay $slot_roots $slot_net $clock_name \
    [expr {$root_arrival + $pass_mean - $slot_tree_lead - $slot_mean}] BUFx12_ASAP7_75t_SL
estimate_parasitics -placement
write_db $build_dir/5_clock_tree.odb
tee -file $report_dir/clock_tree.path.txt -quiet {report_checks -path_delay max -format full_clock_expanded -fields {slew capacitance fanout} -digits 1}
set register_mean [mean_of [lmap entry [register_arrivals $clock_name] {lindex $entry 1}]]
puts [format "register tree: mean late arrival %.1f ps" $register_mean]

# ----------------------------------------------------------------------------
# Branches
# ----------------------------------------------------------------------------
set ungated_buffers [build_delay_branch ungated_clk [lmap entry $ungated_detached {lindex $entry 0}] \
    [[$sram_gate findITerm CLK] getNet] $clock_name $register_mean]
# The SRAM branch taps the pass-clock tree at the latest buffer that leaves
# a stage's room before its target, and ends in a leaf buffer at each SRAM
# clock pin (25 fF each).
set sram_iterms [lmap entry $sram_detached {lindex $entry 0}]
set sram_target [expr {$register_mean - $sram_clock_offset}]
set sram_tap [tap_net_for $sram_iterms [[$sram_gate findITerm GCLK] getNet] $clock_name $sram_target 60 260]
set sram_buffers [build_delay_branch sram_clk $sram_iterms $sram_tap $clock_name $sram_target \
    BUFx12_ASAP7_75t_SL BUFx8_ASAP7_75t_SL]
global_connect
detailed_placement
estimate_parasitics -placement

set sram_pins [lmap entry $sram_detached {iterm_pin_name [lindex $entry 0]}]
set ungated_pins [lmap entry $ungated_detached {iterm_pin_name [lindex $entry 0]}]
report_clock_arrivals $report_dir/clock.arrivals_tree.txt $clock_name \
    [list "SRAM clock pins" $sram_pins "ungated port registers" $ungated_pins]

# ----------------------------------------------------------------------------
# Repair after the tree
# ----------------------------------------------------------------------------
# Port budgets count from the mean register arrival, which the SDC reads
# again now that the tree is built.
set ::clock_tree_built 1
read_flow_constraints
estimate_parasitics -placement
report_stage clock_tree
repair_timing -setup -setup_margin 0 -max_iterations 300
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 8
detailed_placement
global_connect
check_placement -verbose

estimate_parasitics -placement
report_clock_arrivals $report_dir/clock.arrivals.txt $clock_name \
    [list "SRAM clock pins" $sram_pins "ungated port registers" $ungated_pins]
tee -file $report_dir/clock.checks.txt -quiet {report_check_types -max_slew -max_capacitance -max_fanout -violators}
tee -file $report_dir/clock.hold.txt -quiet {report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -digits 1}
report_stage clock
save_stage 5_clock
