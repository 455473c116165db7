name,figure,value
hydrangea,bench_pixel_rate_mps,179.86
hydrangea,cell_area_um2,2.53144e+06
hydrangea,core_area_um2,5.70039e+06
hydrangea,die_area_um2,1.04329e+07
hydrangea,excepted_endpoints,22951
hydrangea,exceptions,28
hydrangea,hold_slack_ns,0.032016
hydrangea,max_delays_ns,96.666
hydrangea,multicycles,7
hydrangea,period_ns,8.333
hydrangea,power_mw,268.323
hydrangea,setup_slack_ns,-1.06962
hydrangea,synth_cells,102453
hydrangea,timed_endpoints,198335
hydrangea,wire_length_um,7.75878e+06
