name,figure,value
ortalis_asap7,bench_latency_cycles,12
ortalis_asap7,bench_samples_per_cycle,1
ortalis_asap7,cell_area_um2,6120.65
ortalis_asap7,core_area_um2,9123.84
ortalis_asap7,die_area_um2,9572.56
ortalis_asap7,excepted_endpoints,6981
ortalis_asap7,exceptions,12
ortalis_asap7,hold_slack_ns,0.002278
ortalis_asap7,max_delays_ns,13.3888
ortalis_asap7,period_ns,0.8888
ortalis_asap7,power_mw,17.5477
ortalis_asap7,setup_slack_ns,0.034448
ortalis_asap7,synth_cells,40028
ortalis_asap7,timed_endpoints,22368
ortalis_asap7,wire_length_um,229747
ortalis_ihp,bench_latency_cycles,12
ortalis_ihp,bench_samples_per_cycle,1
ortalis_ihp,cell_area_um2,878641
ortalis_ihp,core_area_um2,1.21034e+06
ortalis_ihp,die_area_um2,1.24933e+06
ortalis_ihp,excepted_endpoints,6981
ortalis_ihp,exceptions,12
ortalis_ihp,hold_slack_ns,0.097653
ortalis_ihp,max_delays_ns,65.464
ortalis_ihp,period_ns,5.464
ortalis_ihp,power_mw,80.1781
ortalis_ihp,setup_slack_ns,0.095929
ortalis_ihp,synth_cells,46703
ortalis_ihp,timed_endpoints,22368
ortalis_ihp,wire_length_um,2.78912e+06
