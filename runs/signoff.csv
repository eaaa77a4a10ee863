name,figure,value
rtsa_channel,bench_transform_cycles,5623
rtsa_channel,cell_area_um2,4278.18
rtsa_channel,core_area_um2,12562.3
rtsa_channel,die_area_um2,12672.5
rtsa_channel,excepted_endpoints,135
rtsa_channel,exceptions,11
rtsa_channel,hold_slack_ns,0.014748
rtsa_channel,max_delays_ns,1
rtsa_channel,period_ns,1
rtsa_channel,power_mw,35.8114
rtsa_channel,setup_slack_ns,0.041413
rtsa_channel,synth_cells,25375
rtsa_channel,timed_endpoints,21042
rtsa_channel,wire_length_um,216146
rtsa_channel-1.4,bench_transform_cycles,5623
rtsa_channel-1.4,cell_area_um2,4201.74
rtsa_channel-1.4,core_area_um2,12562.3
rtsa_channel-1.4,die_area_um2,12672.5
rtsa_channel-1.4,excepted_endpoints,135
rtsa_channel-1.4,exceptions,11
rtsa_channel-1.4,hold_slack_ns,0.009829
rtsa_channel-1.4,max_delays_ns,1
rtsa_channel-1.4,period_ns,1
rtsa_channel-1.4,power_mw,35.6267
rtsa_channel-1.4,setup_slack_ns,0.048029
rtsa_channel-1.4,synth_cells,25481
rtsa_channel-1.4,timed_endpoints,21042
rtsa_channel-1.4,wire_length_um,223133
rtsa_channel-1.6,bench_transform_cycles,5623
rtsa_channel-1.6,cell_area_um2,4230.04
rtsa_channel-1.6,core_area_um2,12562.3
rtsa_channel-1.6,die_area_um2,12672.5
rtsa_channel-1.6,excepted_endpoints,135
rtsa_channel-1.6,exceptions,11
rtsa_channel-1.6,hold_slack_ns,0.005481
rtsa_channel-1.6,max_delays_ns,1
rtsa_channel-1.6,period_ns,1
rtsa_channel-1.6,power_mw,35.7446
rtsa_channel-1.6,setup_slack_ns,0.040555
rtsa_channel-1.6,synth_cells,25617
rtsa_channel-1.6,timed_endpoints,21202
rtsa_channel-1.6,wire_length_um,223515
rtsa_channel-eco,bench_transform_cycles,5623
rtsa_channel-eco,cell_area_um2,4283.24
rtsa_channel-eco,core_area_um2,12562.3
rtsa_channel-eco,die_area_um2,12672.5
rtsa_channel-eco,excepted_endpoints,135
rtsa_channel-eco,exceptions,11
rtsa_channel-eco,hold_slack_ns,0.014933
rtsa_channel-eco,max_delays_ns,1
rtsa_channel-eco,period_ns,1
rtsa_channel-eco,power_mw,35.8211
rtsa_channel-eco,setup_slack_ns,0.040899
rtsa_channel-eco,synth_cells,25481
rtsa_channel-eco,timed_endpoints,21042
rtsa_channel-eco,wire_length_um,224154
rtsa_top,bench_transform_cycles,5623
rtsa_top,cell_area_um2,4471.02
rtsa_top,core_area_um2,105352
rtsa_top,die_area_um2,105352
rtsa_top,excepted_endpoints,415
rtsa_top,exceptions,15
rtsa_top,hold_slack_ns,0.012366
rtsa_top,max_delays_ns,1
rtsa_top,period_ns,1
rtsa_top,power_mw,217.868
rtsa_top,setup_slack_ns,0.026242
rtsa_top,synth_cells,23752
rtsa_top,timed_endpoints,27403
rtsa_top,wire_length_um,447679
rtsa_top-1.2,bench_transform_cycles,5623
rtsa_top-1.2,cell_area_um2,4269.59
rtsa_top-1.2,core_area_um2,105352
rtsa_top-1.2,die_area_um2,105352
rtsa_top-1.2,excepted_endpoints,415
rtsa_top-1.2,exceptions,15
rtsa_top-1.2,hold_slack_ns,0.00567
rtsa_top-1.2,max_delays_ns,1
rtsa_top-1.2,period_ns,1
rtsa_top-1.2,power_mw,217.887
rtsa_top-1.2,setup_slack_ns,0.050639
rtsa_top-1.2,synth_cells,23654
rtsa_top-1.2,timed_endpoints,27419
rtsa_top-1.2,wire_length_um,451405
rtsa_top-1.4,bench_transform_cycles,5623
rtsa_top-1.4,cell_area_um2,4269.61
rtsa_top-1.4,core_area_um2,105352
rtsa_top-1.4,die_area_um2,105352
rtsa_top-1.4,excepted_endpoints,417
rtsa_top-1.4,exceptions,17
rtsa_top-1.4,hold_slack_ns,0.013111
rtsa_top-1.4,max_delays_ns,1
rtsa_top-1.4,period_ns,1
rtsa_top-1.4,power_mw,217.11
rtsa_top-1.4,setup_slack_ns,0.050639
rtsa_top-1.4,synth_cells,23654
rtsa_top-1.4,timed_endpoints,27419
rtsa_top-1.4,wire_length_um,451394
rtsa_top-1.5,bench_transform_cycles,5623
rtsa_top-1.5,cell_area_um2,4282.1
rtsa_top-1.5,core_area_um2,105352
rtsa_top-1.5,die_area_um2,105352
rtsa_top-1.5,excepted_endpoints,417
rtsa_top-1.5,exceptions,17
rtsa_top-1.5,hold_slack_ns,0.012543
rtsa_top-1.5,max_delays_ns,1
rtsa_top-1.5,period_ns,1
rtsa_top-1.5,power_mw,217.972
rtsa_top-1.5,setup_slack_ns,0.05087
rtsa_top-1.5,synth_cells,23654
rtsa_top-1.5,timed_endpoints,27419
rtsa_top-1.5,wire_length_um,447965
rtsa_top-1.6,bench_transform_cycles,5623
rtsa_top-1.6,cell_area_um2,4281.68
rtsa_top-1.6,core_area_um2,105352
rtsa_top-1.6,die_area_um2,105352
rtsa_top-1.6,excepted_endpoints,417
rtsa_top-1.6,exceptions,17
rtsa_top-1.6,hold_slack_ns,0.009528
rtsa_top-1.6,max_delays_ns,1
rtsa_top-1.6,period_ns,1
rtsa_top-1.6,power_mw,218.354
rtsa_top-1.6,setup_slack_ns,0.028562
rtsa_top-1.6,synth_cells,23949
rtsa_top-1.6,timed_endpoints,27459
rtsa_top-1.6,wire_length_um,450908
rtsa_top-1.7,bench_transform_cycles,5623
rtsa_top-1.7,cell_area_um2,4272.74
rtsa_top-1.7,core_area_um2,105352
rtsa_top-1.7,die_area_um2,105352
rtsa_top-1.7,excepted_endpoints,417
rtsa_top-1.7,exceptions,17
rtsa_top-1.7,hold_slack_ns,0.010298
rtsa_top-1.7,max_delays_ns,1
rtsa_top-1.7,period_ns,1
rtsa_top-1.7,power_mw,218.369
rtsa_top-1.7,setup_slack_ns,0.03985
rtsa_top-1.7,synth_cells,23680
rtsa_top-1.7,timed_endpoints,27459
rtsa_top-1.7,wire_length_um,443151
rtsa_top-eco,bench_transform_cycles,5623
rtsa_top-eco,cell_area_um2,4475.9
rtsa_top-eco,core_area_um2,105352
rtsa_top-eco,die_area_um2,105352
rtsa_top-eco,excepted_endpoints,415
rtsa_top-eco,exceptions,15
rtsa_top-eco,hold_slack_ns,0.012401
rtsa_top-eco,max_delays_ns,1
rtsa_top-eco,period_ns,1
rtsa_top-eco,power_mw,217.914
rtsa_top-eco,setup_slack_ns,0.024067
rtsa_top-eco,synth_cells,23654
rtsa_top-eco,timed_endpoints,27419
rtsa_top-eco,wire_length_um,449102
