# ============================================================================
# final.tcl
# Extraction, routed timing and the hand-off views of one level
# ============================================================================

set flow_lib [file dirname [file normalize [info script]]]
source $flow_lib/common.tcl
source $flow_lib/route.tcl

# The last routed stage: 7_route, or the partition's ECO (8_eco)
load_routed_stage $::env(ROUTED)

# The database and the DEF are written before extraction, which drops the
# router's patches from the session's database.
write_db $build_dir/final.odb
# The netlist leaves out the cells without logic: taps, fill and decaps.
set physical_only {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
            lappend physical_only [$master getName]
        }
    }
}
write_verilog -remove_cells $physical_only $build_dir/final.v
write_def $build_dir/final.def
write_sdc -no_timestamp $build_dir/final.sdc

extract_and_write final
foreach corner {slow fast} {
    read_spef -corner $corner $build_dir/final.spef
}

# Timing with extracted parasitics at each corner
set file $report_dir/final.timing.txt
file delete $file
foreach command {
    {report_worst_slack -max -digits 1}
    {report_worst_slack -min -digits 1}
    {report_tns -max -digits 1}
    {report_tns -min -digits 1}
} {
    tee -file $file -append -quiet $command
}
foreach corner {slow fast} {
    foreach delay {max min} {
        tee -file $file -append -quiet [list puts "== $corner $delay"]
        tee -file $file -append -quiet [list report_checks -scenes $corner -path_delay $delay -format slack_only -digits 1]
    }
}
tee -file $report_dir/final.paths.txt -quiet {report_checks -path_delay min_max -group_path_count 5 -endpoint_path_count 1 -fields {slew capacitance} -digits 1}
tee -file $report_dir/final.checks.txt -quiet {report_check_types -max_slew -max_capacitance -max_fanout -violators}
report_cell_mix final
