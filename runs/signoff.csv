name,figure,value
rsic_antenna,bench_handoff_cycles,6
rsic_antenna,bench_pass_cycles,1791
rsic_antenna,bench_slot_cycles,59369
rsic_antenna,cell_area_um2,12802.2
rsic_antenna,core_area_um2,32059.2
rsic_antenna,die_area_um2,33010.1
rsic_antenna,excepted_endpoints,0
rsic_antenna,exceptions,2
rsic_antenna,hold_slack_ns,0.001433
rsic_antenna,period_ns,1
rsic_antenna,power_mw,65.2711
rsic_antenna,setup_slack_ns,0.008367
rsic_antenna,synth_cells,83958
rsic_antenna,timed_endpoints,50586
rsic_antenna,wire_length_um,477672
