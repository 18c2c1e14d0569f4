name,figure,value
pem_chip,bench_bist_cycles,20527
pem_chip,bench_line_cycles,1243
pem_chip,cell_area_um2,1.08487e+06
pem_chip,core_area_um2,3.8917e+06
pem_chip,die_area_um2,7.19312e+06
pem_chip,excepted_endpoints,23266
pem_chip,exceptions,20
pem_chip,hold_slack_ns,0.082356
pem_chip,max_delays_ns,10
pem_chip,period_ns,10
pem_chip,power_mw,78.7616
pem_chip,setup_slack_ns,0.254927
pem_chip,synth_cells,53663
pem_chip,timed_endpoints,118221
pem_chip,wire_length_um,3.70671e+06
