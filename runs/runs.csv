run,rtl,stage,wns_ps,wns_line_ps,wns_queue_ps,wns_sched_ps,wns_fabric_ps,tns_ps,hold_ps,overflow,drc,cells_synth,cells_placed,core_um,utilization_pct,flow_s,record
r01,two units stubbed,detail_place,,,,,,0,,0.099,,87173,,523.85 x 104.76,57.2,35,r01-scan-order.rst
r02,two units stubbed,detail_place,60.7,,,,,0,14.9,0.099,,87173,95509,523.85 x 104.76,51.4,52,r01-scan-order.rst
r03,full,detail_place,29.6,29.6,71.7,533.4,729.3,0,,0.099,,256814,283005,765.50 x 153.09,50.4,112,r03-full-rtl.rst
