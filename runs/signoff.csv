name,figure,value
hydrangea,bench_pixel_rate_mps,179.86
hydrangea,cell_area_um2,2.53382e+06
hydrangea,core_area_um2,5.70039e+06
hydrangea,die_area_um2,1.04329e+07
hydrangea,excepted_endpoints,22935
hydrangea,exceptions,27
hydrangea,hold_slack_ns,0.053192
hydrangea,max_delays_ns,76.666
hydrangea,multicycles,7
hydrangea,period_ns,8.333
hydrangea,power_mw,269.306
hydrangea,setup_slack_ns,-1.32973
hydrangea,synth_cells,119599
hydrangea,timed_endpoints,198303
hydrangea,wire_length_um,7.87089e+06
