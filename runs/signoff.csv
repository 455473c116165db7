name,figure,value
hydrangea,bench_pixel_rate_mps,179.86
hydrangea,cell_area_um2,2.4577e+06
hydrangea,core_area_um2,5.70039e+06
hydrangea,die_area_um2,1.04329e+07
hydrangea,excepted_endpoints,22895
hydrangea,exceptions,22
hydrangea,hold_slack_ns,-1.03492
hydrangea,max_delays_ns,48.333
hydrangea,period_ns,8.333
hydrangea,power_mw,265.969
hydrangea,setup_slack_ns,-12.1106
hydrangea,synth_cells,118599
hydrangea,timed_endpoints,124448
hydrangea,wire_length_um,7.90435e+06
