name,figure,value
pme_tile,cell_area_um2,3510.88
pme_tile,core_area_um2,6547.88
pme_tile,die_area_um2,6902.11
pme_tile,excepted_endpoints,0
pme_tile,exceptions,1
pme_tile,hold_slack_ns,0.008054
pme_tile,period_ns,0.943
pme_tile,power_mw,8.11178
pme_tile,setup_slack_ns,0.023003
pme_tile,synth_cells,22364
pme_tile,timed_endpoints,15268
pme_tile,wire_length_um,136739
pme_tile-eco,cell_area_um2,3510.88
pme_tile-eco,core_area_um2,6547.88
pme_tile-eco,die_area_um2,6902.11
pme_tile-eco,excepted_endpoints,0
pme_tile-eco,exceptions,1
pme_tile-eco,hold_slack_ns,0.008054
pme_tile-eco,period_ns,0.943
pme_tile-eco,power_mw,8.05668
pme_tile-eco,setup_slack_ns,0.015832
pme_tile-eco,synth_cells,22364
pme_tile-eco,timed_endpoints,15268
pme_tile-eco,wire_length_um,136739
pme_top,bench_cycles_per_pixel,5
pme_top,cell_area_um2,10569.3
pme_top,core_area_um2,164550
pme_top,die_area_um2,165464
pme_top,excepted_endpoints,31396
pme_top,exceptions,10
pme_top,hold_slack_ns,0.007647
pme_top,max_delays_ns,26.657
pme_top,period_ns,0.943
pme_top,power_mw,235.637
pme_top,setup_slack_ns,0.025036
pme_top,synth_cells,44741
pme_top,timed_endpoints,85528
pme_top,wire_length_um,1.92103e+06
pme_top-eco,bench_cycles_per_pixel,5
pme_top-eco,cell_area_um2,10569.3
pme_top-eco,core_area_um2,164550
pme_top-eco,die_area_um2,165464
pme_top-eco,excepted_endpoints,31396
pme_top-eco,exceptions,10
pme_top-eco,hold_slack_ns,0.007647
pme_top-eco,max_delays_ns,26.657
pme_top-eco,period_ns,0.943
pme_top-eco,power_mw,234.704
pme_top-eco,setup_slack_ns,0.0246
pme_top-eco,synth_cells,44741
pme_top-eco,timed_endpoints,85528
pme_top-eco,wire_length_um,1.92103e+06
pme_top-meco,bench_cycles_per_pixel,5
pme_top-meco,cell_area_um2,10569.3
pme_top-meco,core_area_um2,164550
pme_top-meco,die_area_um2,165464
pme_top-meco,excepted_endpoints,31448
pme_top-meco,exceptions,10
pme_top-meco,hold_slack_ns,0.007647
pme_top-meco,max_delays_ns,26.657
pme_top-meco,period_ns,0.943
pme_top-meco,power_mw,234.706
pme_top-meco,setup_slack_ns,0.0246
pme_top-meco,synth_cells,44859
pme_top-meco,timed_endpoints,85602
pme_top-meco,wire_length_um,1.92251e+06
