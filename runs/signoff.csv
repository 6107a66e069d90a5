name,figure,value
alabaster_dfe,bench_out_interval_x100,2746
alabaster_dfe,cell_area_um2,5021.48
alabaster_dfe,core_area_um2,131265
alabaster_dfe,die_area_um2,132953
alabaster_dfe,excepted_endpoints,2034
alabaster_dfe,exceptions,14
alabaster_dfe,hold_slack_ns,0.003562
alabaster_dfe,max_delays_ns,10.8889
alabaster_dfe,multicycles,10
alabaster_dfe,period_ns,0.8889
alabaster_dfe,power_mw,108.871
alabaster_dfe,setup_slack_ns,0.042435
alabaster_dfe,synth_cells,19171
alabaster_dfe,timed_endpoints,28960
alabaster_dfe,wire_length_um,432893
dfe_channel,cell_area_um2,6074.25
dfe_channel,core_area_um2,10307.2
dfe_channel,die_area_um2,10753.3
dfe_channel,excepted_endpoints,8
dfe_channel,exceptions,4
dfe_channel,hold_slack_ns,0.007175
dfe_channel,multicycles,3
dfe_channel,period_ns,0.8889
dfe_channel,power_mw,10.3598
dfe_channel,setup_slack_ns,0.031483
dfe_channel,synth_cells,41482
dfe_channel,timed_endpoints,23110
dfe_channel,wire_length_um,134634
