name,figure,value
hydrangea,bench_pixel_rate_mps,179.86
hydrangea,cell_area_um2,2.54056e+06
hydrangea,core_area_um2,5.70039e+06
hydrangea,die_area_um2,1.04329e+07
hydrangea,excepted_endpoints,22951
hydrangea,exceptions,28
hydrangea,hold_slack_ns,0.063228
hydrangea,max_delays_ns,96.666
hydrangea,multicycles,7
hydrangea,period_ns,8.333
hydrangea,power_mw,271.17
hydrangea,setup_slack_ns,0
hydrangea,synth_cells,102453
hydrangea,timed_endpoints,198335
hydrangea,wire_length_um,7.76172e+06
