name,figure,value
simancas_tvf,bench_cycles,7292
simancas_tvf,bench_pixels_per_kcycle,1000
simancas_tvf,cell_area_um2,1.19149e+06
simancas_tvf,core_area_um2,4.4907e+06
simancas_tvf,die_area_um2,4.52321e+06
simancas_tvf,die_aspect,1.19867
simancas_tvf,excepted_endpoints,19498
simancas_tvf,exceptions,10
simancas_tvf,hold_slack_ns,0.051715
simancas_tvf,max_delays_ns,8.5
simancas_tvf,period_ns,8.51
simancas_tvf,power_mw,68.7777
simancas_tvf,setup_slack_ns,0.087611
simancas_tvf,synth_cells,48113
simancas_tvf,timed_endpoints,66295
simancas_tvf,wire_length_um,4.90411e+06
