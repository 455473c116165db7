name,figure,value
hydrangea,bench_pixel_rate_mps,179.86
hydrangea,cell_area_um2,2.5461e+06
hydrangea,core_area_um2,5.70039e+06
hydrangea,die_area_um2,1.04329e+07
hydrangea,excepted_endpoints,22935
hydrangea,exceptions,27
hydrangea,hold_slack_ns,-0.80673
hydrangea,max_delays_ns,76.666
hydrangea,multicycles,7
hydrangea,period_ns,8.333
hydrangea,power_mw,268.917
hydrangea,setup_slack_ns,-2.27638
hydrangea,synth_cells,119599
hydrangea,timed_endpoints,198303
hydrangea,wire_length_um,8.01798e+06
