# ============================================================================
# checks.tcl
# Shared reporting, tool runs and cell models of the checks
# ============================================================================

set script_dir [file dirname [file normalize [info script]]]
set repository [file dirname $script_dir]

if {[info exists ::env(FLOW_HOME)]} {
    set kit_verilog_dir $::env(FLOW_HOME)/platforms/asap7/verilog
} else {
    set kit_verilog_dir /opt/orfs/flow/platforms/asap7/verilog
}
# Scratch folders go under the checkout's build folder unless SCRATCH names
# another (make passes the build folder's own).
if {[info exists ::env(SCRATCH)] && $::env(SCRATCH) ne ""} {
    set scratch_root [file normalize $::env(SCRATCH)]
} else {
    set scratch_root $repository/build/scratch
}

# ----------------------------------------------------------------------------
# Reporting
# ----------------------------------------------------------------------------
set verdicts {}

proc banner {title detail} {
    set rule [string repeat = 78]
    puts $rule
    puts $title
    puts $detail
    puts $rule
}

proc item {verdict label detail} {
    global verdicts
    lappend verdicts $verdict
    puts [format "%-4s  %-34s  %s" $verdict $label $detail]
}

proc finish {check} {
    global verdicts
    set misses [llength [lsearch -all -exact $verdicts FAIL]]
    if {![llength $verdicts]} {
        puts "FAIL  $check: no item was checked"
        exit 1
    }
    if {$misses} {
        puts "FAIL  $check: $misses of [llength $verdicts] items missed"
        exit 1
    }
    puts "PASS  $check: [llength $verdicts] items"
    exit 0
}

# A check that cannot run fails, with the reason on the last line.
proc abort {check message} {
    puts $message
    puts "FAIL  $check: could not run"
    exit 2
}

proc require_files {check files} {
    foreach file $files {
        if {![file readable $file]} {
            abort $check "missing file $file"
        }
    }
}

proc require_tools {check tools} {
    foreach tool $tools {
        if {[auto_execok $tool] eq ""} {
            abort $check "missing tool $tool"
        }
    }
}

# ----------------------------------------------------------------------------
# Tool runs
# ----------------------------------------------------------------------------
# Runs a command under a time limit with its output in a log. Returns the
# output; a non-zero exit or a time-out aborts the check.
proc run_logged {check log seconds args} {
    set status [catch {exec timeout --kill-after=10 $seconds {*}$args > $log 2>@1} message]
    set handle [open $log]
    set text [read $handle]
    close $handle
    if {$status} {
        set code [lindex $::errorCode 2]
        if {$code == 124 || $code == 137} {
            abort $check "[lindex $args 0] timed out after $seconds s, see $log"
        }
        set lines {}
        foreach line [split [string trim $text] \n] {
            if {![allowed_message $line]} {
                lappend lines $line
            }
        }
        puts [join [lrange $lines end-19 end] \n]
        abort $check "[lindex $args 0] failed ($message), see $log"
    }
    return $text
}

# One "sorry" message of Icarus is allowed: a part select that makes an
# always_comb process sensitive to the whole vector, which changes no result.
# Every other line from the compiler fails the check.
set allowed_compiler_messages {
    {: sorry: constant selects in always_\* processes are not fully supported }
}

proc allowed_message {line} {
    global allowed_compiler_messages
    foreach pattern $allowed_compiler_messages {
        if {[regexp $pattern $line]} {
            return 1
        }
    }
    return 0
}

proc check_compiler_output {check text log} {
    set lines {}
    foreach line [split [string trim $text] \n] {
        if {$line eq "" || [allowed_message $line]} continue
        lappend lines $line
    }
    if {[llength $lines]} {
        puts [join [lrange $lines 0 19] \n]
        abort $check "the compiler printed [llength $lines] unexpected lines, see $log"
    }
}

# ----------------------------------------------------------------------------
# Run-time cell models
# ----------------------------------------------------------------------------
# The kit's models with their timing sections left out: the specify blocks,
# the gates that only feed their conditions, and the delayed copies of the
# inputs that their timing checks drive, which become plain assignments.
# Without them the simulation runs about twice as fast, with the same
# results, since all their delays are zero.
proc untimed {text} {
    set result ""
    set skipping 0
    foreach line [split $text \n] {
        if {[regexp {^\s*(// Timing|specify)\s*$} $line]} {
            set skipping 1
        }
        if {$skipping} {
            if {[regexp {^\s*endspecify\M} $line]} {
                set skipping 0
            }
            continue
        }
        append result $line \n
        if {[regexp {^\s*wire\s+(delayed_[^;]*);} $line -> names]} {
            foreach name [split $names ,] {
                set name [string trim $name]
                if {[regexp {^delayed_([A-Za-z0-9]+)$} $name -> port]} {
                    append result "\tassign $name = $port;\n"
                }
            }
        }
    }
    return $result
}

# The kit ships Verilog for its RVT cells only, so the LVT and SLVT cells are
# modelled by renamed copies, written to the scratch folder at run time.
# Without delays, a flop behind a deeper clock branch samples data that a
# flop on a shallower branch launched in the same edge's delta cycles. Each
# sequential cell therefore drives its output 20 ps after the edge.
proc write_cell_models {check folder} {
    global kit_verilog_dir
    file mkdir $folder
    set sources {}
    foreach name {
        asap7sc7p5t_INVBUF_RVT_TT_201020.v
        asap7sc7p5t_SIMPLE_RVT_TT_201020.v
        asap7sc7p5t_AO_RVT_TT_201020.v
        asap7sc7p5t_OA_RVT_TT_201020.v
        asap7sc7p5t_SEQ_RVT_TT_220101.v
        empty.v
    } {
        lappend sources $kit_verilog_dir/stdcell/$name
    }
    require_files $check $sources

    set models {}
    foreach source $sources {
        set handle [open $source]
        set text [untimed [read $handle]]
        close $handle
        if {[regexp {\mspecify\M|\$setuphold} $text]} {
            abort $check "timing section left in $source"
        }
        if {[string match *SEQ* $source]} {
            set edits [regsub -all -line {^(\s*)buf \((QN?),} $text {\1buf #0.02 (\2,} text]
            if {$edits < 20} {
                abort $check "found only $edits flop outputs to delay in $source"
            }
        }
        foreach flavour {R L SL} {
            set model $folder/[file rootname [file tail $source]]_$flavour.v
            regsub -all {_ASAP7_75t_R\M} $text _ASAP7_75t_$flavour renamed
            set handle [open $model w]
            puts -nonewline $handle $renamed
            close $handle
            lappend models $model
        }
    }

    # Two physical cells of the kit have no model at all.
    set model $folder/physical_cells.v
    set handle [open $model w]
    foreach flavour {R L SL} {
        foreach cell {DECAPx2b TAPCELL_WITH_FILLER} {
            puts $handle "module ${cell}_ASAP7_75t_$flavour;\nendmodule"
        }
    }
    close $handle
    lappend models $model

    lappend models [write_sram_model $check $folder]
    return $models
}

# The kit's SRAM model ORs the write data into the stored word
# ('mem[addr_in] <= (wd_in) | (mem[addr_in])'), so a word written twice
# holds the OR of both. Every simulation of the checks reads this copy
# instead, which stores the data as the RAM does and has no timing section,
# since Icarus cannot parse its edge-sensitive path. The check stops if the
# kit's model no longer holds that write exactly once.
proc write_sram_model {check folder} {
    global kit_verilog_dir
    set source $kit_verilog_dir/fakeram_256x128.v
    require_files $check [list $source]
    set handle [open $source]
    set text [untimed [read $handle]]
    close $handle
    if {[regexp {\mspecify\M} $text]} {
        abort $check "timing section left in $source"
    }
    set edits [regsub -all {mem\[addr_in\] <= \(wd_in\) \| \(mem\[addr_in\]\);} $text {mem[addr_in] <= wd_in;} text]
    if {$edits != 1} {
        abort $check "found the SRAM model's write $edits times in $source, expected once"
    }
    file mkdir $folder
    set model $folder/fakeram_256x128.v
    set handle [open $model w]
    puts -nonewline $handle $text
    close $handle
    return $model
}

# RTL in compile order, packages first, from rtl/ or another copy of it.
proc rtl_files {check {folder ""}} {
    global repository
    if {$folder eq ""} {
        set folder $repository/rtl
    }
    set folder [file normalize $folder]
    set first [list $folder/rsic_pkg.sv $folder/rsic_twiddle_pkg.sv]
    require_files $check $first
    set files $first
    foreach file [lsort [glob -nocomplain $folder/*.sv]] {
        if {$file ni $first} {
            lappend files $file
        }
    }
    return $files
}

# ----------------------------------------------------------------------------
# Flat sessions
# ----------------------------------------------------------------------------
# Settings given on the command line as NAME=VALUE for the flat checks.
proc flat_settings {check arguments} {
    set allowed {TOP_NETLIST PARTITION_NETLIST TOP_SPEF PARTITION_SPEF PARASITICS SDC_DIR}
    foreach argument $arguments {
        if {![regexp {^([A-Z_]+)=(.*)$} $argument -> name value] || $name ni $allowed} {
            abort $check "not a setting: $argument (one of [join $allowed {, }])"
        }
        set ::env($name) $value
    }
}

# Runs a flat check in one sta session per mode and corner, given as
# {mode corner} or {mode corner level} (LEVEL in the session's environment),
# and repeats its lines. A session that misses, stops or times out fails the
# check.
proc run_sta_sessions {check script sessions} {
    global scratch_root script_dir
    require_tools $check {sta timeout}
    require_files $check [list $script_dir/$script]
    set folder $scratch_root/$check
    file mkdir $folder
    set ::env(REPORT_DIR) $folder
    foreach session $sessions {
        lassign $session mode corner level
        set ::env(MODE) $mode
        set ::env(CORNER) $corner
        set name $mode.$corner
        set label "$mode $corner"
        if {$level ne ""} {
            set ::env(LEVEL) $level
            set name $level.$name
            set label "$level $label"
        }
        set log $folder/$name.log
        set status [catch {exec timeout --kill-after=10 3600 \
            sta -threads 2 -no_init -no_splash -exit $script_dir/$script > $log 2>@1}]
        set code [expr {$status ? [lindex $::errorCode 2] : 0}]
        set handle [open $log]
        set lines [split [string trim [read $handle]] \n]
        close $handle
        set verdict FAIL
        set summary "no result, see $log"
        foreach line $lines {
            if {[regexp "^(PASS|FAIL)  $check $mode $corner: (.*)\$" $line -> verdict summary]} continue
            if {[regexp {^(PASS|FAIL|INFO)  (.*)$} $line -> line_verdict rest]} {
                puts [format "%-4s  %-11s %s" $line_verdict $label $rest]
            } else {
                puts "      $line"
            }
        }
        if {$code == 124 || $code == 137} {
            set verdict FAIL
            set summary "timed out, see $log"
        } elseif {$code != 0} {
            set verdict FAIL
        }
        item $verdict $label $summary
    }
}
