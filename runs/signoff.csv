name,figure,value
gcr,bench_span_rate,0.999
gcr,cell_area_um2,401349
gcr,core_area_um2,4.19544e+06
gcr,die_area_um2,4.3795e+06
gcr,excepted_endpoints,0
gcr,exceptions,2
gcr,hold_slack_ns,0.083929
gcr,period_ns,7.5
gcr,power_mw,154.805
gcr,setup_slack_ns,0.606397
gcr,synth_cells,13720
gcr,timed_endpoints,16940
gcr,wire_length_um,2.23029e+06
gcr_eco1,bench_span_rate,0.999
gcr_eco1,cell_area_um2,386881
gcr_eco1,core_area_um2,4.19544e+06
gcr_eco1,die_area_um2,4.3795e+06
gcr_eco1,excepted_endpoints,0
gcr_eco1,exceptions,2
gcr_eco1,hold_slack_ns,0.089501
gcr_eco1,period_ns,7.5
gcr_eco1,power_mw,156.147
gcr_eco1,setup_slack_ns,0.654802
gcr_eco1,synth_cells,13720
gcr_eco1,timed_endpoints,16896
gcr_eco1,wire_length_um,2.25557e+06
gcr_tile,bench_span_rate,0.999
gcr_tile,cell_area_um2,308023
gcr_tile,core_area_um2,457706
gcr_tile,die_area_um2,468088
gcr_tile,excepted_endpoints,0
gcr_tile,exceptions,2
gcr_tile,hold_slack_ns,0.079941
gcr_tile,period_ns,7.5
gcr_tile,power_mw,26.4998
gcr_tile,setup_slack_ns,0.18048
gcr_tile,synth_cells,14995
gcr_tile,timed_endpoints,9574
gcr_tile,wire_length_um,582125
