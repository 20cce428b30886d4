name,figure,value
argon_tq,array_cycles_dct32_at_16,672
argon_tq,bench_array_multipliers,16
argon_tq,bench_dct32_array_cycles,672
argon_tq,bench_decode_samples_per_cycle,1.524
argon_tq,bench_recon_loop_cycles,34
argon_tq,cell_area_um2,19852.4
argon_tq,core_area_um2,40395.9
argon_tq,die_area_um2,41293.5
argon_tq,excepted_endpoints,4
argon_tq,exceptions,4
argon_tq,hold_slack_ns,0.012031
argon_tq,max_delays_ns,1.111
argon_tq,period_ns,1.111
argon_tq,power_mw,117.391
argon_tq,setup_slack_ns,0.029841
argon_tq,synth_cells,119178
argon_tq,timed_endpoints,117124
argon_tq,wire_length_um,832240
