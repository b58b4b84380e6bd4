name,figure,value
pme_tile-eco,cell_area_um2,3510.88
pme_tile-eco,core_area_um2,6547.88
pme_tile-eco,die_area_um2,6902.11
pme_tile-eco,excepted_endpoints,0
pme_tile-eco,exceptions,1
pme_tile-eco,hold_slack_ns,0.008054
pme_tile-eco,period_ns,0.943
pme_tile-eco,power_mw,8.05767
pme_tile-eco,setup_slack_ns,0.015731
pme_tile-eco,synth_cells,22364
pme_tile-eco,timed_endpoints,12206
pme_tile-eco,wire_length_um,136739
