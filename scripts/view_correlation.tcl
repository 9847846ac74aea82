# ============================================================================
# view_correlation.tcl
# Boundary timing of one level, view or netlist
# ============================================================================

# Run under sta by scripts/view_correlation with LEVEL, CORNER and SIDE set.
source [file join [file dirname [file normalize [info script]]] flat_design.tcl]

set check      view_correlation
set level      [setting LEVEL ""]
set side       [setting SIDE ""]
set view       [setting VIEW ""]
set early_view [setting EARLY_VIEW ""]
set report_dir [setting REPORT_DIR [file join [file dirname [file dirname [file normalize [info script]]]] build scratch view_correlation]]
file mkdir $report_dir

if {$level ni [list $partition $design]} {
    abort $check "LEVEL must be $partition or $design, not $level"
}
if {$side ni {view netlist}} {
    abort $check "SIDE must be view or netlist, not $side"
}
if {$corner ni {slow typical fast}} {
    abort $check "CORNER must be slow, typical or fast, not $corner"
}
set records {}
set start_time [clock seconds]

proc record {args} {
    global records
    lappend records $args
}

proc elapsed {step} {
    global start_time
    item INFO $step "[expr {[clock seconds] - $start_time}] s from the start"
}

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------
set libraries [concat [kit_liberty $corner] [list [kit_sram_liberty]]]
require_files $check $libraries
suppress_msg 1212
foreach library $libraries {
    if {[catch {read_liberty $library} message]} {
        abort $check "reading $library failed: $message"
    }
}

if {$side eq "view"} {
    # The view's cell is placed once in a wrapper whose ports carry the
    # names of its pins, so that the level's SDC finds every port. The early
    # view is read as the min library, as a chip reads it, so every min
    # quantity below is taken through it.
    require_files $check [list $view $early_view]
    quiet $check "reading $view" [list read_liberty $view]
    set cell [sta::find_liberty_cell $level]
    if {$cell eq "" || $cell eq "NULL" || [[$cell liberty_library] name] ne "${level}_$corner"} {
        abort $check "$view holds no cell $level in library ${level}_$corner"
    }
    quiet $check "reading $early_view" [list read_liberty -min $early_view]
    set early_library [sta::find_liberty ${level}_${corner}_early]
    if {$early_library eq "" || $early_library eq "NULL"} {
        abort $check "$early_view holds no library ${level}_${corner}_early"
    }
    set early_cell [$early_library find_liberty_cell $level]
    if {$early_cell eq "" || $early_cell eq "NULL"} {
        abort $check "$early_view holds no cell $level"
    }
    if {[llength [$early_cell timing_arc_sets]] != [llength [$cell timing_arc_sets]]} {
        abort $check "$early_view has [llength [$early_cell timing_arc_sets]] arc sets, the late view [llength [$cell timing_arc_sets]]"
    }
    set names {}
    set declarations {}
    set connections {}
    set ports [$cell liberty_port_iterator]
    while {[$ports has_next]} {
        set port [$ports next]
        set name [$port name]
        set direction [get_property $port direction]
        if {$direction ni {input output}} {
            abort $check "$level pin $name has direction $direction"
        }
        set range ""
        if {[$port is_bus]} {
            if {![regexp {^(\S+)\[(\d+):(\d+)\]$} [$port bus_name] -> base high low] || $base ne $name} {
                abort $check "bus [$port bus_name] of $level not understood"
            }
            set range "\[$high:$low\] "
        }
        lappend names $name
        lappend declarations "  $direction $range$name;"
        lappend connections "    .$name\($name\)"
    }
    $ports finish
    if {![llength $connections]} {
        abort $check "$level in $view has no pins"
    }
    set wrapper ${level}_wrapper
    set wrapper_file $report_dir/$level.$corner.wrapper.v
    set handle [open $wrapper_file w]
    puts $handle "module $wrapper ([join $names {, }]);"
    puts $handle [join $declarations \n]
    puts $handle "  $level u_view (\n[join $connections ",\n"]\n  );"
    puts $handle "endmodule"
    close $handle
    quiet $check "reading the wrapper" [list read_verilog $wrapper_file]
    quiet $check "linking $wrapper" [list link_design $wrapper]
} elseif {$level eq $partition} {
    require_files $check [list $partition_netlist $partition_spef]
    quiet $check "reading $partition_netlist" [list read_verilog $partition_netlist]
    quiet $check "linking $partition" [list link_design $partition]
    quiet $check "reading $partition_spef" [list read_spef $partition_spef]
    check_annotation $check
} else {
    # Flat, as the clock report reads it
    require_files $check [list $top_netlist $partition_netlist $top_spef $partition_spef]
    quiet $check "reading the netlists" [list read_verilog $top_netlist]
    quiet $check "reading the netlists" [list read_verilog $partition_netlist]
    quiet $check "linking $design" [list link_design $design]
    foreach instance $partition_instances {
        set cell [get_cells -quiet $instance]
        if {![llength $cell] || [get_property $cell ref_name] ne $partition} {
            abort $check "$instance is not an instance of $partition"
        }
    }
    quiet $check "reading $top_spef" [list read_spef $top_spef]
    foreach instance $partition_instances {
        quiet $check "reading $partition_spef" [list read_spef -path $instance $partition_spef]
    }
    check_annotation $check
}
if {[lsearch -exact $verdicts FAIL] >= 0} {
    abort $check "the netlist is not fully annotated"
}

elapsed "design read"

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------
# The SDC is read before the tree is taken as built, so that its port delays
# name the clock alone and no reference pin, which lets the input delays be
# replaced below. The views are written with scan_en free and without
# derates, and so are both sides here.
set sdc $repository/flow/sdc/$level.func.sdc
require_files $check [list $sdc]
set ::clock_tree_built 0
quiet $check "reading $sdc" [list read_sdc $sdc]
unset_case_analysis [get_ports scan_en]
unset_timing_derate
set_clock_latency -source 0 [all_clocks]
set_propagated_clock [all_clocks]

set clock_names [lsort [lmap clock [all_clocks] {get_name $clock}]]
array set clock_of_port {}
foreach name $clock_names {
    foreach source [get_property [get_clocks $name] sources] {
        set clock_of_port([get_full_name $source]) $name
    }
}
set inputs {}
set outputs {}
foreach port [lsort -command {apply {{a b} {string compare [get_full_name $a] [get_full_name $b]}}} [get_ports *]] {
    set name [get_full_name $port]
    set direction [get_property $port direction]
    record port $name $direction
    if {$direction eq "input" && ![info exists clock_of_port($name)]} {
        lappend inputs $port
    } elseif {$direction eq "output"} {
        lappend outputs $port
    } elseif {$direction ne "input"} {
        abort $check "port $name has direction $direction"
    }
}

# ----------------------------------------------------------------------------
# Arrivals
# ----------------------------------------------------------------------------
# Each arrival at a pin as {pin_edge side clock clock_edge launched_by}:
# launched_by is clock for the clock network, register for a clocked data
# path and input for a path from a port. Unclocked arrivals are left out,
# and a tag that is not understood stops the check.
proc pin_arrivals {pin} {
    global check
    set found {}
    foreach vertex [$pin vertices] {
        if {$vertex eq "NULL"} continue
        foreach edge {rise fall} {
            foreach side {min max} {
                set paths [$vertex path_iterator $edge $side]
                while {[$paths has_next]} {
                    set path [$paths next]
                    set tag [$path tag]
                    if {[regexp {^\d+ \S+ [v^](?:min|max) unclocked } $tag]} continue
                    if {![regexp {^\d+ \S+ [v^](min|max) (\S+) ([v^]) (.*)$} $tag -> tag_side clock mark rest]
                        || $tag_side ne $side} {
                        $paths finish
                        abort $check "arrival tag not understood at [get_full_name $pin]: $tag"
                    }
                    if {[string match "(clock *" $rest]} {
                        set launch clock
                    } elseif {[regexp { crpr_pin \S+ input } $rest]} {
                        set launch input
                    } else {
                        set launch register
                    }
                    set clock_edge [expr {$mark eq "^" ? "rise" : "fall"}]
                    set time [expr {[sta::time_sta_ui [$path arrival]]
                                    - [sta::time_sta_ui [[sta::find_clock $clock] time $clock_edge]]}]
                    lappend found [list $edge $side $clock $clock_edge $launch $time]
                }
                $paths finish
            }
        }
    }
    return $found
}

proc merge {array_name key side time detail} {
    upvar 1 $array_name values
    if {![info exists values($key)]
        || ($side eq "max" ? $time > [lindex $values($key) 0] : $time < [lindex $values($key) 0])} {
        set values($key) [list $time $detail]
    }
}

sta::worst_slack_cmd max

# ----------------------------------------------------------------------------
# Clock insertion
# ----------------------------------------------------------------------------
# The netlist's insertion is the earliest and latest arrival at a register or
# SRAM clock pin, clock gates left out. The view's is what sta reads from its
# clock-tree-path arcs, added to the arrival at its clock pin.
if {$side eq "netlist"} {
    array set insertion {}
    foreach pin [sta::all_registers -clock_pins] {
        if {[string match ICG* [[[$pin instance] cell] name]]} continue
        foreach arrival [pin_arrivals $pin] {
            lassign $arrival edge path_side clock clock_edge launch time
            if {$launch ne "clock" || $edge ne $clock_edge} continue
            merge insertion $clock,$edge,$path_side $path_side $time [get_full_name $pin]
        }
    }
    foreach key [lsort [array names insertion]] {
        lassign [split $key ,] clock edge path_side
        record insertion $clock $edge $path_side {*}$insertion($key)
    }
} else {
    lassign [capture {report_clock_latency -include_internal_latency -digits 3}] status result text
    if {$status} {
        abort $check "report_clock_latency failed: $result"
    }
    set clock ""
    set edge ""
    foreach line [split $text \n] {
        if {[regexp {^Clock (\S+)$} $line -> clock]} {
            set edge ""
        } elseif {[regexp {^(rise|fall) -> (rise|fall)$} $line -> from to]} {
            if {$from ne $to} {
                abort $check "clock $clock has an inverting tree path ($from -> $to)"
            }
            set edge $from
        } elseif {[regexp {^\s*(-?[0-9.]+)\s+(-?[0-9.]+) latency$} $line -> low high]} {
            if {$clock eq "" || $edge eq ""} {
                abort $check "clock latency report not understood at: $line"
            }
            record insertion $clock $edge min $low u_view
            record insertion $clock $edge max $high u_view
        }
    }
}

elapsed "clock insertion measured"

# ----------------------------------------------------------------------------
# Clock to output
# ----------------------------------------------------------------------------
# Each output edge is kept apart, so that a wrong table of the edge that
# changes later is not hidden behind the other.
foreach port $outputs {
    array unset output
    foreach arrival [pin_arrivals [sta::find_pin [get_full_name $port]]] {
        lassign $arrival edge path_side clock clock_edge launch time
        if {$launch ne "register"} continue
        merge output $clock,$clock_edge,$path_side,$edge $path_side $time $edge
    }
    foreach key [lsort [array names output]] {
        lassign [split $key ,] clock clock_edge path_side edge
        if {$clock_edge ne "rise"} {
            abort $check "[get_full_name $port] is launched by the falling edge of $clock"
        }
        record output [get_full_name $port] $clock [list $path_side $edge] {*}$output($key)
    }
}

elapsed "clock to output measured"

# ----------------------------------------------------------------------------
# Input setup and hold
# ----------------------------------------------------------------------------
# Each data input is launched from the clock of its SDC delay, or from every
# clock where the SDC gives none (scan_en), and again from any other clock
# whose registers its paths reach. A requirement is taken from the path ends
# that the launching clock captures, as the view writer takes it: setup is
# the data delay less the capture clock latency plus the setup time, hold the
# latency less the data delay plus the hold time, each the largest over the
# port's path ends.
proc port_list {ports} {
    return [lmap port $ports {get_full_name $port}]
}

proc launch_clocks {port} {
    return [lsort -unique [lmap arrival [pin_arrivals [sta::find_pin [get_full_name $port]]] {lindex $arrival 2}]]
}

set pending {}
foreach port $inputs {
    set launches [launch_clocks $port]
    if {![llength $launches]} {
        set launches $clock_names
    }
    foreach clock $launches {
        dict lappend pending $clock $port
    }
}

set done {}
while {[dict size $pending]} {
    set clock [lindex [dict keys $pending] 0]
    set ports [lsort -unique [dict get $pending $clock]]
    dict unset pending $clock
    foreach other $clock_names {
        unset_input_delay -clock $other [get_ports [port_list $inputs]]
    }
    set_input_delay 0 -clock $clock [get_ports [port_list $inputs]]
    sta::worst_slack_cmd max
    foreach port $ports {
        if {[launch_clocks $port] ne [list $clock]} {
            abort $check "[get_full_name $port] is launched by {[launch_clocks $port]}, not $clock alone"
        }
    }

    foreach port $ports {
        set name [get_full_name $port]
        if {[dict exists $done $name,$clock]} continue
        dict set done $name,$clock 1
        array unset requirement
        foreach path_end [find_timing_paths -from $port -path_delay min_max \
                              -group_path_count 20 -endpoint_path_count 1] {
            if {![$path_end is_check] && ![$path_end is_path_delay]} continue
            if {[$path_end target_clk] eq "NULL"} continue
            set target [get_name [$path_end target_clk]]
            if {$target ne $clock} {
                if {![dict exists $done $name,$target]} {
                    dict lappend pending $target $port
                }
                continue
            }
            set start [[$path_end path] start_path]
            if {$start eq "NULL"} {
                abort $check "no start of the path from $name to [get_full_name [$path_end pin]]"
            }
            set data [expr {[sta::time_sta_ui [$path_end data_arrival_time]] - [sta::time_sta_ui [$start arrival]]}]
            set latency [sta::time_sta_ui [$path_end target_clk_delay]]
            set margin [sta::time_sta_ui [$path_end margin]]
            if {[$path_end min_max] eq "max"} {
                merge requirement setup max [expr {$data - $latency + $margin}] [get_full_name [$path_end pin]]
            } else {
                merge requirement hold max [expr {$latency - $data + $margin}] [get_full_name [$path_end pin]]
            }
        }
        foreach kind [lsort [array names requirement]] {
            record input $name $clock $kind {*}$requirement($kind)
        }
    }
}

elapsed "input requirements measured"

# ----------------------------------------------------------------------------
# Arcs of the view
# ----------------------------------------------------------------------------
# Every arc that either view holds must be measured above, so that none
# goes unread.
if {$side eq "view"} {
    foreach arc_set [concat [$cell timing_arc_sets] [$early_cell timing_arc_sets]] {
        set role [$arc_set role]
        set to [[$arc_set to] name]
        set from $to
        if {[$arc_set from] ne "NULL"} {
            set from [[$arc_set from] name]
        } elseif {![string match "* clock tree path" $role]} {
            abort $check "arc to $to ($role) of $level has no start pin"
        }
        if {![info exists clock_of_port($from)]} {
            abort $check "arc $from -> $to ($role) of $level starts at a pin that no clock enters"
        }
        set clock $clock_of_port($from)
        switch -- $role {
            setup               {record arc $to $clock setup}
            hold                {record arc $to $clock hold}
            "Reg Clk to Q"      {record arc $to $clock output}
            "min clock tree path" {record arc $to $clock insertion_min}
            "max clock tree path" {record arc $to $clock insertion_max}
            default {
                abort $check "arc $from -> $to of $level has the role $role, which is not compared"
            }
        }
    }
}

# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------
set file $report_dir/$level.$corner.$side.txt
set handle [open $file w]
foreach entry $records {
    puts $handle $entry
}
close $handle
set counts {}
foreach kind {port insertion output input arc} {
    lappend counts "[llength [lsearch -all -index 0 $records $kind]] $kind"
}
puts "PASS  $check $level $corner $side: [join $counts {, }]"
exit 0
