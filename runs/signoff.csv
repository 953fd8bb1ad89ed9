name,figure,value
mrigal_frm,bench_latency_cycles,4
mrigal_frm,bench_throughput_mbps,829
mrigal_frm,cell_area_um2,1.0715e+06
mrigal_frm,core_area_um2,6.87835e+06
mrigal_frm,die_area_um2,6.98311e+06
mrigal_frm,excepted_endpoints,15996
mrigal_frm,exceptions,8
mrigal_frm,hold_slack_ns,0.077074
mrigal_frm,max_delays_ns,49.645
mrigal_frm,period_ns,9.645
mrigal_frm,power_mw,76.5113
mrigal_frm,setup_slack_ns,0.596496
mrigal_frm,synth_cells,36704
mrigal_frm,timed_endpoints,80328
mrigal_frm,wire_length_um,3.83296e+06
mrigal_frm_eco,bench_latency_cycles,4
mrigal_frm_eco,bench_throughput_mbps,829
mrigal_frm_eco,cell_area_um2,1.0715e+06
mrigal_frm_eco,core_area_um2,6.87835e+06
mrigal_frm_eco,die_area_um2,6.98311e+06
mrigal_frm_eco,excepted_endpoints,15996
mrigal_frm_eco,exceptions,8
mrigal_frm_eco,hold_slack_ns,0.077098
mrigal_frm_eco,max_delays_ns,49.645
mrigal_frm_eco,period_ns,9.645
mrigal_frm_eco,power_mw,76.515
mrigal_frm_eco,setup_slack_ns,0.596491
mrigal_frm_eco,synth_cells,37281
mrigal_frm_eco,timed_endpoints,80328
mrigal_frm_eco,wire_length_um,3.84369e+06
mrigal_frm_fill,bench_latency_cycles,4
mrigal_frm_fill,bench_throughput_mbps,829
mrigal_frm_fill,cell_area_um2,1.0715e+06
mrigal_frm_fill,core_area_um2,6.87835e+06
mrigal_frm_fill,die_area_um2,6.98311e+06
mrigal_frm_fill,excepted_endpoints,15996
mrigal_frm_fill,exceptions,8
mrigal_frm_fill,hold_slack_ns,0.076604
mrigal_frm_fill,max_delays_ns,49.645
mrigal_frm_fill,period_ns,9.645
mrigal_frm_fill,power_mw,76.4943
mrigal_frm_fill,setup_slack_ns,0.662326
mrigal_frm_fill,synth_cells,37281
mrigal_frm_fill,timed_endpoints,80328
mrigal_frm_fill,wire_length_um,3.84761e+06
mrigal_frm_primed,bench_latency_cycles,4
mrigal_frm_primed,bench_throughput_mbps,829
mrigal_frm_primed,cell_area_um2,1.0715e+06
mrigal_frm_primed,core_area_um2,6.87835e+06
mrigal_frm_primed,die_area_um2,6.98311e+06
mrigal_frm_primed,excepted_endpoints,15996
mrigal_frm_primed,exceptions,8
mrigal_frm_primed,hold_slack_ns,0.076596
mrigal_frm_primed,max_delays_ns,49.645
mrigal_frm_primed,period_ns,9.645
mrigal_frm_primed,power_mw,76.4942
mrigal_frm_primed,setup_slack_ns,0.681838
mrigal_frm_primed,synth_cells,37320
mrigal_frm_primed,timed_endpoints,80328
mrigal_frm_primed,wire_length_um,3.84866e+06
mrigal_frm_xtalk,bench_latency_cycles,4
mrigal_frm_xtalk,bench_throughput_mbps,829
mrigal_frm_xtalk,cell_area_um2,1.0715e+06
mrigal_frm_xtalk,core_area_um2,6.87835e+06
mrigal_frm_xtalk,die_area_um2,6.98311e+06
mrigal_frm_xtalk,excepted_endpoints,15996
mrigal_frm_xtalk,exceptions,8
mrigal_frm_xtalk,hold_slack_ns,0.076604
mrigal_frm_xtalk,max_delays_ns,49.645
mrigal_frm_xtalk,period_ns,9.645
mrigal_frm_xtalk,power_mw,76.4943
mrigal_frm_xtalk,setup_slack_ns,0.662326
mrigal_frm_xtalk,synth_cells,37281
mrigal_frm_xtalk,timed_endpoints,80328
mrigal_frm_xtalk,wire_length_um,3.84761e+06
