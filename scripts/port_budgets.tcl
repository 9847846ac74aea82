# ============================================================================
# port_budgets.tcl
# Partition port budgets and beam handoff, flat
# ============================================================================

# Run under sta with MODE and CORNER set; see flat_design.tcl for the rest.
# The session that finds the results of all four modes and corners of the
# same pair writes the tables.
source [file join [file dirname [file normalize [info script]]] flat_design.tcl]

set check port_budgets
set report_dir       [setting REPORT_DIR [file join [file dirname [file dirname [file normalize [info script]]]] build scratch port_budgets]]
set partition_config [setting PARTITION_CONFIG $repository/signoff/$partition.toml]
set partition_sdc    [string map [list \{mode\} $mode] \
    [setting PARTITION_SDC $repository/flow/sdc/$partition.{mode}.sdc]]
set pair_label       [setting PAIR "the pair in $top_netlist and $partition_netlist"]
set sessions         {{func slow} {func fast} {shift slow} {shift fast}}
file mkdir $report_dir

# Groups of partition ports: name, direction, port patterns. The clock port
# is the one the partition SDC clocks, and scan_en is held by case analysis
# in both modes, so it has no budget and no timed path.
set port_groups {
    rst        input  {rst}
    clk_enable input  {clk_enable}
    cap_*      input  {cap_*}
    cmd_*      input  {cmd_*}
    cfg_*      input  {cfg_*}
    wb_ready   input  {wb_ready}
    scan_in    input  {scan_in*}
    scan_en    input  {scan_en}
    done       output {done}
    pwr_*      output {pwr_*}
    stat_*     output {stat_*}
    wb_*       output {wb_valid wb_addr* wb_data*}
    scan_out   output {scan_out*}
}
set constant_groups {scan_en}

# Beam handoff: the stages in order, with the cycle after done (Calamine-RSIC
# Specification, section 12.1) in which each loads its register, and the
# registers before and after the stage. A is the copy. The SRAM samples its
# pin registers at the end of cycle 6.
set handoff_stages {
    1 1 "done into the spine"     copy  {u_antennaA/done_q$*}                       {done_qA$*}
    2 2 "sequencer"               copy  {done_qA$*}                                 {u_sequencer/running$*}
    3 3 "command register"        spine {u_sequencer/running$*}                     {u_sequencer/cmd_valid$*}
    4 4 "command into the copy"   copy  {u_sequencer/cmd_valid$*}                   {u_antennaA/cmd_valid_q$*}
    5 5 "pass controller"         copy  {u_antennaA/cmd_valid_q$*}                  {u_antennaA/u_pass_control/prefetch_active_q$*}
    6 6 "SRAM pin registers"      copy  {u_antennaA/u_pass_control/prefetch_active_q$*}
                                        {u_antennaA/u_symbol_store/chip_enable_q*$* u_antennaA/u_symbol_store/address_q*$*}
    7 6 "SRAM read at its end"    copy  {u_antennaA/u_symbol_store/chip_enable_q*$* u_antennaA/u_symbol_store/address_q*$*}
                                        {u_antennaA/u_symbol_store/g_macro*u_macro}
}
set crossing_stages {1 done 4 cmd_valid}

# ----------------------------------------------------------------------------
# Budgets of the partition SDC
# ----------------------------------------------------------------------------
# Only the forms below are read. A line that starts one of these commands in
# another form stops the check, so that no budget is passed over.
proc sdc_patterns {text} {
    if {[regexp {^\{([^{}]*)\}$} $text -> list]} {
        return [regexp -all -inline {\S+} $list]
    }
    if {[regexp {^[A-Za-z_*][A-Za-z0-9_*]*$} $text]} {
        return [list $text]
    }
    return {}
}

proc read_partition_sdc {file} {
    global check
    require_files $check [list $file]
    set handle [open $file]
    set lines [split [read $handle] \n]
    close $handle
    set sets {}
    set budget {delays {} period {} uncertainty {} clock_port {}}
    set number 0
    foreach line $lines {
        incr number
        set line [string trim $line]
        if {![regexp {^(set_input_delay|set_output_delay|create_clock|set_clock_uncertainty|set\s+\w+\s+\[get_ports)\M} $line]} {
            continue
        }
        set understood 0
        if {[regexp {^set\s+(\w+)\s+\[get_ports\s+(.+)\]$} $line -> name patterns]} {
            set patterns [sdc_patterns $patterns]
            if {[llength $patterns]} {
                dict set sets $name $patterns
                set understood 1
            }
        } elseif {[regexp {^set_(input|output)_delay\s+\{\*\}\$\w+\s+-(max|min)\s+(-?[0-9.]+)\s+(.+)$} $line -> direction side value target]} {
            if {[regexp {^\$(\w+)$} $target -> name] && [dict exists $sets $name]} {
                set patterns [dict get $sets $name]
            } elseif {[regexp {^\[get_ports\s+(.+)\]$} $target -> text]} {
                set patterns [sdc_patterns $text]
            } else {
                set patterns {}
            }
            if {[llength $patterns]} {
                dict lappend budget delays [list $direction $side $value $patterns]
                set understood 1
            }
        } elseif {[regexp {^create_clock\s.*-period\s+([0-9.]+)\s+\[get_ports\s+(\w+)\]$} $line -> period port]} {
            dict set budget period $period
            dict set budget clock_port $port
            set understood 1
        } elseif {[regexp {^set_clock_uncertainty\s+-setup\s+([0-9.]+)\s} $line -> value]} {
            dict set budget uncertainty $value
            set understood 1
        } elseif {[regexp {^set_clock_uncertainty\s+-hold\s+[0-9.]+\s} $line]} {
            set understood 1
        }
        if {!$understood} {
            abort $check "$file:$number: line not understood: $line"
        }
    }
    foreach key {period uncertainty clock_port} {
        if {[dict get $budget $key] eq ""} {
            abort $check "$file: no $key found"
        }
    }
    return $budget
}

# The delay that the SDC sets on one port bit, or "" where it sets none. A
# later command replaces an earlier one, as in the SDC.
proc sdc_delay {budget port direction side} {
    set found ""
    foreach delay [dict get $budget delays] {
        lassign $delay delay_direction delay_side value patterns
        if {$delay_direction ne $direction || $delay_side ne $side} continue
        foreach pattern $patterns {
            if {[string match $pattern $port]} {
                set found $value
            }
        }
    }
    return $found
}

# ----------------------------------------------------------------------------
# Budgets that sign-off holds
# ----------------------------------------------------------------------------
# The [[timing.port]] tables of the partition configuration and of what it
# includes, in ns. Inside those tables every line must be understood.
proc toml_value {text} {
    set text [string trim $text]
    if {[regexp {^"([^"]*)"$} $text -> string]} {
        return [list string $string]
    }
    if {[regexp {^-?[0-9]+(\.[0-9]+)?$} $text]} {
        return [list number $text]
    }
    if {[regexp {^\[(.*)\]$} $text -> inner]} {
        set items {}
        set kind ""
        foreach item [split $inner ,] {
            lassign [toml_value $item] item_kind value
            if {$item_kind ni {string number} || ($kind ne "" && $kind ne $item_kind)} {
                return {}
            }
            set kind $item_kind
            lappend items $value
        }
        return [list ${kind}s $items]
    }
    return {}
}

proc read_port_tables {file} {
    global check repository
    require_files $check [list $file]
    set handle [open $file]
    set lines [split [read $handle] \n]
    close $handle
    set keys {name strings modes strings input_ns numbers output_ns numbers driver string load_ff number}
    set tables {}
    set table {}
    set section ""
    set in_ports 0
    set number 0
    foreach line $lines {
        incr number
        set text [string trim $line]
        if {$text eq "" || [string index $text 0] eq "#"} continue
        if {[regexp {^\[\[?([^\]]+)\]\]?$} $text -> header]} {
            if {$in_ports} {
                lappend tables $table
            }
            set section $header
            set in_ports [expr {$text eq "\[\[timing.port\]\]"}]
            set table {}
            continue
        }
        if {$section eq "" && [regexp {^include\s*=\s*(.+)$} $text -> value]} {
            lassign [toml_value $value] kind included
            if {$kind ne "string"} {
                abort $check "$file:$number: include not understood: $line"
            }
            set tables [concat $tables [read_port_tables $repository/$included]]
            continue
        }
        if {!$in_ports} continue
        regsub {\s+#.*$} $text "" text
        if {![regexp {^(\w+)\s*=\s*(.+)$} $text -> key value] || ![dict exists $keys $key]} {
            abort $check "$file:$number: line of \[\[timing.port\]\] not understood: $line"
        }
        set parsed [toml_value $value]
        if {[lindex $parsed 0] ne [dict get $keys $key]} {
            abort $check "$file:$number: value of $key not understood: $line"
        }
        if {$key in {input_ns output_ns} && [llength [lindex $parsed 1]] != 2} {
            abort $check "$file:$number: $key needs \[min, max\]: $line"
        }
        dict set table $key [lindex $parsed 1]
    }
    if {$in_ports} {
        lappend tables $table
    }
    return $tables
}

# The sign-off budget of one port bit in ps, {min max}, or "" where none
# applies; two tables giving the same bit a budget stop the check.
proc signoff_budget {tables port direction} {
    global check mode
    set key [expr {$direction eq "input" ? "input_ns" : "output_ns"}]
    set found {}
    foreach table $tables {
        if {![dict exists $table $key] || ![dict exists $table name]} continue
        if {[dict exists $table modes] && $mode ni [dict get $table modes]} continue
        foreach pattern [dict get $table name] {
            if {[string match $pattern $port]} {
                lappend found [lmap value [dict get $table $key] {expr {1000.0 * $value}}]
                break
            }
        }
    }
    if {[llength $found] > 1} {
        abort $check "$port has [llength $found] sign-off budgets in mode $mode"
    }
    return [lindex $found 0]
}

set sdc_budget   [read_partition_sdc $partition_sdc]
set port_tables  [read_port_tables $partition_config]
set period       [dict get $sdc_budget period]
set uncertainty  [dict get $sdc_budget uncertainty]
set clock_port   [dict get $sdc_budget clock_port]

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------
set start [clock seconds]
read_flat_design $check
check_annotation $check

set clock_period [sta::time_sta_ui [[sta::find_clock clk_core] period]]
if {abs($clock_period - $period) > 0.01} {
    abort $check "clk_core has a period of $clock_period ps in the flat session, $period ps in $partition_sdc"
}

# ----------------------------------------------------------------------------
# Ports and groups
# ----------------------------------------------------------------------------
set first_copy [lindex $partition_instances 0]
set ports {}
foreach pin [get_pins $first_copy/*] {
    set name [string range [get_full_name $pin] [string length $first_copy/] end]
    dict set ports $name [get_property $pin direction]
}
if {![dict exists $ports $clock_port]} {
    abort $check "$partition has no port $clock_port, which $partition_sdc clocks"
}
foreach copy [lrange $partition_instances 1 end] {
    set count [llength [get_pins $copy/*]]
    if {$count != [dict size $ports]} {
        abort $check "$copy has $count port bits, $first_copy [dict size $ports]"
    }
}

set members {}
set group_directions {}
foreach {group direction patterns} $port_groups {
    dict set members $group {}
    dict set group_directions $group $direction
}
dict for {port direction} $ports {
    if {$port eq $clock_port} continue
    set matched {}
    foreach {group group_direction patterns} $port_groups {
        foreach pattern $patterns {
            if {[string match $pattern $port]} {
                lappend matched $group
                break
            }
        }
    }
    if {[llength $matched] != 1} {
        abort $check "port $port is in [llength $matched] port groups ([join $matched {, }])"
    }
    set group [lindex $matched 0]
    set group_direction [dict get $group_directions $group]
    if {$direction ne $group_direction} {
        abort $check "port $port is an $direction, group $group holds ${group_direction}s"
    }
    dict lappend members $group $port
}
foreach {group direction patterns} $port_groups {
    if {![llength [dict get $members $group]]} {
        abort $check "port group $group matches no port of $partition"
    }
}
item PASS "port groups" "[expr {[dict size $ports] - 1}] port bits in [llength [dict keys $members]] groups, clock $clock_port"

# Budgets of each group: one outside budget for all its bits, the same in
# the SDC and in the sign-off configuration.
set budgets {}
foreach {group direction patterns} $port_groups {
    set values {}
    set held {}
    foreach port [dict get $members $group] {
        lappend values [list [sdc_delay $sdc_budget $port $direction min] [sdc_delay $sdc_budget $port $direction max]]
        lappend held [signoff_budget $port_tables $port $direction]
    }
    set values [lsort -unique $values]
    set held [lsort -unique $held]
    if {[llength $values] != 1 || [llength $held] != 1} {
        abort $check "group $group has more than one budget: SDC $values, sign-off $held"
    }
    lassign [lindex $values 0] minimum maximum
    set held [lindex $held 0]
    if {$group in $constant_groups} {
        if {$maximum ne "" || $held ne ""} {
            abort $check "group $group is held constant but has a budget"
        }
        dict set budgets $group {}
        continue
    }
    if {$maximum eq "" || $minimum eq ""} {
        abort $check "group $group has no input or output delay in $partition_sdc"
    }
    if {$held eq ""} {
        item FAIL "budget $group" "SDC $maximum ps, no sign-off budget in $partition_config"
    } elseif {abs([lindex $held 1] - $maximum) > 0.01 || abs([lindex $held 0] - $minimum) > 0.01} {
        item FAIL "budget $group" "SDC $minimum to $maximum ps, sign-off [join $held { to }] ps"
    }
    dict set budgets $group [list outside $maximum inside [expr {$period - $maximum - $uncertainty}] minimum $minimum]
}

# ----------------------------------------------------------------------------
# Clock reference
# ----------------------------------------------------------------------------
# The budgets count from the mean clock arrival at the registers of each
# copy, late arrivals for setup. The block's mean is the top's reference.
set sums {}
foreach pin [all_registers -clock clk_core -clock_pins] {
    if {[get_property [$pin instance] ref_name] eq $kit_sram} continue
    set name [get_full_name $pin]
    set owner spine
    foreach copy $partition_instances {
        if {[string match $copy/* $name]} {
            set owner $copy
        }
    }
    set late  [get_property $pin arrival_max_rise]
    set early [get_property $pin arrival_min_rise]
    foreach key [list $owner block] {
        if {![dict exists $sums $key,count]} {
            dict set sums $key,count 0
            dict set sums $key,late 0.0
            dict set sums $key,early 0.0
        }
        dict incr sums $key,count
        dict set sums $key,late  [expr {[dict get $sums $key,late] + $late}]
        dict set sums $key,early [expr {[dict get $sums $key,early] + $early}]
    }
}
set references {}
foreach owner [concat spine $partition_instances block] {
    if {![dict exists $sums $owner,count]} {
        abort $check "no clk_core register found in $owner"
    }
    set count [dict get $sums $owner,count]
    dict set references $owner [list registers $count \
        late [expr {[dict get $sums $owner,late] / $count}] early [expr {[dict get $sums $owner,early] / $count}]]
}

# ----------------------------------------------------------------------------
# Port groups, flat
# ----------------------------------------------------------------------------
proc pin_label {pin} {
    if {[sta::Pin_is_top_level_port $pin]} {
        return [get_full_name $pin]
    }
    return [regsub {\$_.*$} [get_full_name [$pin instance]] ""]
}

# {slack from to} of the worst path, or "" where no path is timed.
proc worst_path {side arguments} {
    set ends [find_timing_paths -path_delay $side -group_path_count 1 -endpoint_path_count 1 {*}$arguments]
    if {![llength $ends]} {
        return ""
    }
    set end [lindex $ends 0]
    set path [$end path]
    return [list [ps [$end slack]] [pin_label [[$path start_path] pin]] [pin_label [$path pin]]]
}

# The pins just past each partition pin of the group: the loads on its
# inside net for an input, the driver of its inside net for an output. The
# crossing wire is counted outside the partition in both directions.
proc boundary_pins {copy port direction} {
    global check
    set net [get_nets -quiet $copy/$port]
    if {![llength $net]} {
        abort $check "no net inside $copy at its port $port"
    }
    set pins [get_pins -quiet -of_objects $net]
    set loads {}
    set drivers {}
    foreach pin $pins {
        if {[get_property $pin direction] eq "output"} {
            lappend drivers $pin
        } else {
            lappend loads $pin
        }
    }
    if {$direction eq "input"} {
        if {[llength $drivers]} {
            abort $check "the input $copy/$port is also driven inside"
        }
        return $loads
    }
    if {[llength $drivers] != 1 || [llength $loads]} {
        abort $check "the output $copy/$port is not driven by one cell that drives nothing else inside"
    }
    return $drivers
}

# Largest share of the setup budget used on each side of the pin, over every
# path through the group: the arrival at the pin counts for the driving side,
# and what the pin's required time leaves of the period for the other.
proc budget_use {copy ports direction reference} {
    global period uncertainty
    set arrival_side 0.0
    set required_side 0.0
    foreach port $ports {
        foreach pin [boundary_pins $copy $port $direction] {
            foreach transition {rise fall} {
                set arrival [get_property $pin arrival_max_$transition]
                set slack [get_property $pin slack_max_$transition]
                if {abs($arrival) > 1e6 || abs($slack) > 1e6} continue
                set arrival_side  [expr {max($arrival_side, $arrival - $reference)}]
                set required_side [expr {max($required_side, $period - $uncertainty + $reference - ($slack + $arrival))}]
            }
        }
    }
    if {$direction eq "input"} {
        return [list $arrival_side $required_side]
    }
    return [list $required_side $arrival_side]
}

set results {}
foreach {group direction patterns} $port_groups {
    set worst_setup ""
    set worst_hold ""
    foreach copy $partition_instances {
        set pins [lmap port [dict get $members $group] {get_pins $copy/$port}]
        set setup [worst_path max [list -through $pins]]
        set hold  [worst_path min [list -through $pins]]
        if {$group in $constant_groups} {
            if {$setup ne "" || $hold ne ""} {
                item FAIL "$copy $group" "held constant, yet a path through it is timed"
            }
            continue
        }
        if {$setup eq "" || $hold eq ""} {
            item FAIL "$copy $group" "no timed path through the group"
            continue
        }
        set reference [dict get $references $copy late]
        lassign [budget_use $copy [dict get $members $group] $direction $reference] outside inside
        dict set results group $group $copy [list setup $setup hold $hold outside $outside inside $inside]
        if {$worst_setup eq "" || [lindex $setup 0] < [lindex $worst_setup 0]} {
            set worst_setup [concat $setup $copy]
        }
        if {$worst_hold eq "" || [lindex $hold 0] < [lindex $worst_hold 0]} {
            set worst_hold [concat $hold $copy]
        }
    }
    if {$group in $constant_groups} {
        item PASS "$group" "held constant, no path timed through it"
        continue
    }
    if {$worst_setup eq ""} continue
    set budget [dict get $budgets $group]
    set entries [dict values [dict get $results group $group]]
    set outside [tcl::mathfunc::max {*}[lmap entry $entries {dict get $entry outside}]]
    set inside  [tcl::mathfunc::max {*}[lmap entry $entries {dict get $entry inside}]]
    set verdict [expr {[lindex $worst_setup 0] < 0 || [lindex $worst_hold 0] < 0 ? "FAIL" : "PASS"}]
    item $verdict "$group" [format "setup %.1f ps (%s), hold %.1f ps (%s)" \
        [lindex $worst_setup 0] [lindex $worst_setup 3] [lindex $worst_hold 0] [lindex $worst_hold 3]]
    set verdict [expr {$outside > [dict get $budget outside] || $inside > [dict get $budget inside] ? "FAIL" : "PASS"}]
    item $verdict "$group budget" [format "outside %.1f of %.0f ps, inside %.1f of %.0f ps" \
        $outside [dict get $budget outside] $inside [dict get $budget inside]]
}

# ----------------------------------------------------------------------------
# Beam handoff
# ----------------------------------------------------------------------------
proc stage_cells {patterns copy} {
    global check
    set index [string index $copy end]
    set cells {}
    foreach pattern $patterns {
        set pattern [string map [list u_antennaA u_antenna$index done_qA "done_q\[$index\]"] $pattern]
        set found [get_cells -quiet $pattern]
        if {![llength $found]} {
            abort $check "no cell matches $pattern"
        }
        set cells [concat $cells $found]
    }
    return $cells
}

if {$mode eq "func"} {
    foreach {number cycle name scope from to} $handoff_stages {
        foreach copy [expr {$scope eq "copy" ? $partition_instances : [list spine]}] {
            set arguments [list -from [stage_cells $from $copy] -to [stage_cells $to $copy]]
            set setup [worst_path max $arguments]
            set hold  [worst_path min $arguments]
            if {$setup eq "" || $hold eq ""} {
                item FAIL "handoff stage $number" "no timed path in $copy"
                continue
            }
            dict set results stage $number $copy [list setup $setup hold $hold]
            set verdict [expr {[lindex $setup 0] < 0 || [lindex $hold 0] < 0 ? "FAIL" : "PASS"}]
            item $verdict "handoff $number $copy" [format "%s to %s, setup %.1f ps, hold %.1f ps" \
                [lindex $setup 1] [lindex $setup 2] [lindex $setup 0] [lindex $hold 0]]
        }
    }
}

# ----------------------------------------------------------------------------
# Results of this session
# ----------------------------------------------------------------------------
proc input_digest {} {
    global check top_netlist partition_netlist top_spef partition_spef
    set digest {}
    foreach line [split [string trim [exec sha256sum $top_netlist $partition_netlist $top_spef $partition_spef]] \n] {
        if {![regexp {^([0-9a-f]{64})\s} $line -> hash]} {
            abort $check "sha256sum output not understood: $line"
        }
        lappend digest $hash
    }
    return $digest
}

set digest [input_digest]
set handle [open $report_dir/port_budgets.$mode.$corner.txt w]
puts $handle [list inputs $digest]
puts $handle [list pair $pair_label]
puts $handle [list session $mode $corner [clock format $start -format {%Y-%m-%d %H:%M} -gmt 1] [expr {[clock seconds] - $start}]]
puts $handle [list budgets $budgets]
puts $handle [list references $references]
puts $handle [list results $results]
close $handle

# ----------------------------------------------------------------------------
# Tables
# ----------------------------------------------------------------------------
# Written once all four sessions of the same pair have left their results.
proc read_results {file} {
    global check
    set handle [open $file]
    set lines [split [string trim [read $handle]] \n]
    close $handle
    set found {}
    foreach line $lines {
        if {![string is list $line] || [llength $line] < 2
            || [lindex $line 0] ni {inputs pair session budgets references results}} {
            abort $check "$file: line not understood: [string range $line 0 79]"
        }
        dict set found [lindex $line 0] [lrange $line 1 end]
    }
    foreach key {inputs pair session budgets references results} {
        if {![dict exists $found $key]} {
            abort $check "$file: no $key line"
        }
    }
    return $found
}

proc rst_table {header rows} {
    set widths {}
    foreach cell $header {
        lappend widths [string length $cell]
    }
    foreach row $rows {
        set index 0
        foreach cell $row {
            lset widths $index [expr {max([lindex $widths $index], [string length $cell])}]
            incr index
        }
    }
    set rule [join [lmap width $widths {string repeat = $width}] "  "]
    set format [join [lmap width $widths {set width "%-${width}s"}] "  "]
    set lines [list $rule [string trimright [format $format {*}$header]] $rule]
    foreach row $rows {
        lappend lines [string trimright [format $format {*}$row]]
    }
    lappend lines $rule
    return [join $lines \n]
}

proc figure {value} {
    return [format %.1f $value]
}

proc worst_over {entries key} {
    set worst ""
    dict for {copy entry} $entries {
        set value [dict get $entry $key]
        if {$worst eq "" || [lindex $value 0] < [lindex $worst 0]} {
            set worst [concat $value $copy]
        }
    }
    return $worst
}

proc write_tables {files} {
    global check partition_instances port_groups constant_groups handoff_stages crossing_stages report_dir sessions
    set data {}
    foreach file $files {
        set found [read_results $file]
        lassign [dict get $found session] mode corner
        dict set data $mode,$corner $found
    }
    set digests [lsort -unique [lmap key [dict keys $data] {dict get $data $key inputs}]]
    if {[llength $digests] != 1} {
        abort $check "the session results in $report_dir are of different pairs"
    }
    set func_slow [dict get $data func,slow]
    set func_fast [dict get $data func,fast]

    set text {}
    lappend text ".. Generated by scripts/port_budgets.tcl (scripts/port_budgets), one flat sta"
    lappend text ".. session per mode and corner, on [lindex [dict get $func_slow pair] 0]"
    foreach session $sessions {
        lassign [dict get $data [join $session ,] session] mode corner date seconds
        lappend text ".. Session $mode $corner: $date UTC, $seconds s."
    }
    lappend text ""

    # Budget and slack of each group, worst over the four copies; scan
    # groups also in shift.
    foreach direction {input output} {
        set rows {}
        foreach {group group_direction patterns} $port_groups {
            if {$group_direction ne $direction} continue
            set modes [expr {[string match scan_* $group] && $group ni $constant_groups ? {func shift} : {func}}]
            foreach mode $modes {
                set slow [dict get $data $mode,slow]
                set fast [dict get $data $mode,fast]
                set label [expr {[llength $modes] > 1 ? "``$group`` ($mode)" : "``$group``"}]
                if {$group in $constant_groups} {
                    lappend rows [list $label -- -- -- -- -- --]
                    continue
                }
                set budget [dict get [lindex [dict get $slow budgets] 0] $group]
                set entries [dict get [lindex [dict get $slow results] 0] group $group]
                set outside [tcl::mathfunc::max {*}[lmap copy $partition_instances {dict get $entries $copy outside}]]
                set inside  [tcl::mathfunc::max {*}[lmap copy $partition_instances {dict get $entries $copy inside}]]
                set setup [worst_over $entries setup]
                set hold  [worst_over [dict get [lindex [dict get $fast results] 0] group $group] hold]
                lappend rows [list $label \
                    [format "%.0f / %.0f" [dict get $budget outside] [dict get $budget inside]] \
                    [format "%s / %s" [figure $outside] [figure $inside]] \
                    [figure [lindex $setup 0]] [lindex $setup 3] \
                    [figure [lindex $hold 0]] [lindex $hold 3]]
            }
        }
        lappend text "The partition's [expr {$direction eq "input" ? "inputs" : "outputs"}] are listed below by group,\
            worst over the four copies."
        lappend text ""
        lappend text [rst_table [list Group "Budget out / in (ps)" "Used out / in, SS (ps)" \
            "Setup SS (ps)" "Copy" "Hold FF (ps)" "Copy"] $rows]
        lappend text ""
    }

    # Clock reference of each copy
    set rows {}
    foreach owner [concat $partition_instances spine block] {
        set slow [dict get [lindex [dict get $func_slow references] 0] $owner]
        set fast [dict get [lindex [dict get $func_fast references] 0] $owner]
        set label [expr {$owner eq "block" ? "all (top reference)" : "``$owner``"}]
        lappend rows [list $label [dict get $slow registers] [figure [dict get $slow late]] [figure [dict get $fast late]] \
            [figure [dict get $slow early]] [figure [dict get $fast early]]]
    }
    lappend text "The mean clock arrival of each group of registers from the ``clk_core`` pin is"
    lappend text "given below."
    lappend text ""
    lappend text [rst_table {Registers Count "Late, SS (ps)" "Late, FF (ps)" "Early, SS (ps)" "Early, FF (ps)"} $rows]
    lappend text ""

    # Beam handoff, worst over the copies
    set rows {}
    foreach {number cycle name scope from to} $handoff_stages {
        set slow [dict get [lindex [dict get $func_slow results] 0] stage $number]
        set fast [dict get [lindex [dict get $func_fast results] 0] stage $number]
        set setup [worst_over $slow setup]
        set label [expr {[dict exists $crossing_stages $number] ? "$name (channel)" : $name}]
        lappend rows [list $cycle $label "``[lindex $setup 2]``" \
            [figure [lindex $setup 0]] [figure [lindex [worst_over $slow hold] 0]] \
            [figure [lindex [worst_over $fast setup] 0]] [figure [lindex [worst_over $fast hold] 0]]]
    }
    lappend text "The stages of the beam handoff are listed below with the slack (ps) of the"
    lappend text "paths into each, worst over the four copies."
    lappend text ""
    lappend text [rst_table {Cycle Stage "Register loaded (worst copy at SS)" "Setup SS" "Hold SS" "Setup FF" "Hold FF"} $rows]
    lappend text ""

    # Port registers facing each other across the channels
    set rows {}
    foreach {number port} $crossing_stages {
        foreach copy $partition_instances {
            set slow [dict get [lindex [dict get $func_slow results] 0] stage $number $copy]
            set fast [dict get [lindex [dict get $func_fast results] 0] stage $number $copy]
            lappend rows [list "``$port``" "``$copy``" \
                "``[lindex [dict get $slow setup] 1]``" "``[lindex [dict get $slow setup] 2]``" \
                [figure [lindex [dict get $slow setup] 0]] [figure [lindex [dict get $slow hold] 0]] \
                [figure [lindex [dict get $fast setup] 0]] [figure [lindex [dict get $fast hold] 0]]]
        }
    }
    lappend text "The port registers that face each other across the channels in the handoff"
    lappend text "are listed below with their slack (ps)."
    lappend text ""
    lappend text [rst_table {Port Copy "Launch register" "Capture register" "Setup SS" "Hold SS" "Setup FF" "Hold FF"} $rows]

    set handle [open $report_dir/port_budgets.rst w]
    puts $handle [join $text \n]
    close $handle
    puts [format "%-4s  %-34s  %s" INFO tables $report_dir/port_budgets.rst]
}

set files {}
foreach session $sessions {
    set file $report_dir/port_budgets.[join $session .].txt
    if {[file exists $file] && [lindex [dict get [read_results $file] inputs] 0] eq $digest} {
        lappend files $file
    }
}
if {[llength $files] == [llength $sessions]} {
    write_tables $files
}

finish $check
