name,figure,value
gorse_pxb,bench_dma_mbps,173.4
gorse_pxb,bench_window_end_ns,453764
gorse_pxb,bench_window_start_ns,253764
gorse_pxb,cell_area_um2,1.50428e+06
gorse_pxb,core_area_um2,5.1848e+06
gorse_pxb,die_area_um2,9.34031e+06
gorse_pxb,excepted_endpoints,4601
gorse_pxb,exceptions,20
gorse_pxb,hold_slack_ns,0.100931
gorse_pxb,max_delays_ns,14
gorse_pxb,multicycles,-1
gorse_pxb,period_ns,8.51
gorse_pxb,power_mw,181.079
gorse_pxb,setup_slack_ns,0.160896
gorse_pxb,synth_cells,42619
gorse_pxb,timed_endpoints,99645
gorse_pxb,wire_length_um,6.1572e+06
