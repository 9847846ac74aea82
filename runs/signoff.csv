name,figure,value
calamine_rsic,bench_handoff_cycles,6
calamine_rsic,bench_pass_cycles,1791
calamine_rsic,bench_slot_cycles,59369
calamine_rsic,cell_area_um2,4980.5
calamine_rsic,core_area_um2,129633
calamine_rsic,die_area_um2,131736
calamine_rsic,excepted_endpoints,308
calamine_rsic,exceptions,14
calamine_rsic,hold_slack_ns,0.010198
calamine_rsic,max_delays_ns,1
calamine_rsic,period_ns,1
calamine_rsic,power_mw,202.045
calamine_rsic,setup_slack_ns,0.020629
calamine_rsic,synth_cells,29983
calamine_rsic,timed_endpoints,24962
calamine_rsic,wire_length_um,324831
rsic_antenna,bench_handoff_cycles,6
rsic_antenna,bench_pass_cycles,1791
rsic_antenna,bench_slot_cycles,59369
rsic_antenna,cell_area_um2,11688.5
rsic_antenna,core_area_um2,27725.8
rsic_antenna,die_area_um2,28575.9
rsic_antenna,excepted_endpoints,0
rsic_antenna,exceptions,2
rsic_antenna,hold_slack_ns,0.006068
rsic_antenna,period_ns,1
rsic_antenna,power_mw,46.8446
rsic_antenna,setup_slack_ns,0.00987
rsic_antenna,synth_cells,68595
rsic_antenna,timed_endpoints,53052
rsic_antenna,wire_length_um,405542
