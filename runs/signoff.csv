name,figure,value
moonfish_lsr,bench_first_pixel_cycles,25
moonfish_lsr,bench_slice_cycles,31190
moonfish_lsr,cell_area_um2,15406.2
moonfish_lsr,core_area_um2,30680.9
moonfish_lsr,die_area_um2,32245.7
moonfish_lsr,excepted_endpoints,3402
moonfish_lsr,exceptions,11
moonfish_lsr,hold_slack_ns,0.00399
moonfish_lsr,max_delays_ns,10.888
moonfish_lsr,period_ns,0.888
moonfish_lsr,power_mw,119.167
moonfish_lsr,setup_slack_ns,0.007656
moonfish_lsr,synth_cells,93920
moonfish_lsr,timed_endpoints,74216
moonfish_lsr,wire_length_um,648756
