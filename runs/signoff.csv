name,figure,value
rtsa_channel,bench_transform_cycles,5623
rtsa_channel,cell_area_um2,4281.33
rtsa_channel,core_area_um2,12562.3
rtsa_channel,die_area_um2,12672.5
rtsa_channel,excepted_endpoints,135
rtsa_channel,exceptions,11
rtsa_channel,hold_slack_ns,0.014467
rtsa_channel,max_delays_ns,1
rtsa_channel,period_ns,1
rtsa_channel,power_mw,35.578
rtsa_channel,setup_slack_ns,0.027063
rtsa_channel,synth_cells,25375
rtsa_channel,timed_endpoints,21038
rtsa_channel,wire_length_um,214834
