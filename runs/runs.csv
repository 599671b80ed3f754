run,rtl,stage,wns_ps,wns_line_ps,wns_queue_ps,wns_sched_ps,wns_fabric_ps,tns_ps,hold_ps,overflow,drc,cells_synth,cells_placed,core_um,utilization_pct,flow_s,record
r01,two units stubbed,detail_place,,,,,,0,,0.099,,87173,,523.85 x 104.76,57.2,,r01-scan-order.rst
r02,two units stubbed,detail_place,60.7,,,,,0,14.9,0.099,,87173,95509,523.85 x 104.76,51.4,52,r01-scan-order.rst
r03,first full,detail_place,29.6,29.6,71.7,533.4,729.3,0,,0.099,,256814,283005,765.50 x 153.09,50.4,112,r03-full-rtl.rst
r08,reworked queue and egress,detail_place,60.1,60.1,188.3,543.6,721.0,0,5.6,0.0995,,133530,147082,598.10 x 119.61,50.9,79,r08-placed.rst
r09a,write buffer reworked,detail_place,45.6,45.6,113.1,539.6,712.2,0,16.8,0.099,,165537,,642.60 x 128.52,50.7,75,r09-scan-enable-tree.rst
r09,write buffer reworked,detail_place,52.3,71.2,52.3,538.5,713.2,0,16.7,0.099,,165537,181765,642.60 x 128.52,50.8,75,r09-scan-enable-tree.rst
r10,write buffer reworked,final,44.2,44.2,95.9,554.9,703.0,0,1.5,0,3,165537,202392,642.60 x 128.52,52.0,305,r10-first-route.rst
r11,per-bank write queues,final,92.4,92.4,198.0,435.1,744.2,0,-7.6,0,3,156458,189935,645.30 x 129.06,52.0,444,r11-signoff.rst
r12,per-bank write queues,final,58.1,58.1,177.3,495.0,631.0,0,5.1,0,3,156458,195032,645.30 x 129.06,52.3,335,r12-crossings.rst
r13,as landed,final,87.7,,,,,0,20.3,0,3,163591,,653.45 x 130.68,52.6,420,r13-head-layout.rst
r14,bank gap,final,61.6,,,,,0,24.4,0,0,163591,,653.45 x 130.68,52.2,420,r14-bank-gap.rst
r15,crossings held,final,26.8,,,,,0,19.2,0,0,166160,207213,661.50 x 132.30,51.5,634,r15-zero-delay-crossings.rst
r16,memory supply,final,5.8,,,,,0,17.1,0,0,166160,214985,661.50 x 132.30,52.02,913,r16-memory-supply.rst
r17,edge supply,final,42.4,,,,,0,20.3,0,0,166160,214017,664.25 x 132.84,51.6,1722,r17-edge-supply.rst
r18,egress rings,global_route,-353.6,,,,,-32218.8,-9.6,0,,252023,,789.80 x 157.95,52,,r18-egress-rings.rst
r21,fetch deadline,synth,-240.0,,,,,-46774.6,,,,262937,,,,,r21-fetch-deadline.rst
r22a,a996658,global_route,-165.7,,,,,-6900,,0,,252023,,789.80 x 157.95,,,r22-encapsulator-region.rst
r22b,a996658,global_route,-258.7,,,,,-570,,0,,252023,,789.80 x 157.95,,,r22-encapsulator-region.rst
r22c,a996658,detail_place,-404,,,,,-342000,,,,252023,,789.80 x 157.95,,,r22-encapsulator-region.rst
r22d,a996658,global_route,21.2,,,,,0,,0,,252023,,789.80 x 157.95,,,r22-encapsulator-region.rst
r22e,a996658,global_route,29.1,,,,,0,15.0,0,,252023,,789.80 x 157.95,52,,r22-encapsulator-region.rst
r23a,4e66c4b,cts_repair,21.3,,,,,0,12.5,,,,,793.85 x 158.76,52,,r23-insertion-delay.rst
r23b,4e66c4b,cts_repair,24.5,,,,,0,12.0,,,,,793.85 x 158.76,52,,r23-insertion-delay.rst
r23c,4e66c4b,cts_repair,29.6,,,,,0,9.8,,,,,793.85 x 158.76,52,,r23-insertion-delay.rst
r23d,4e66c4b,cts_repair,19.0,,,,,0,12.6,,,,,793.85 x 158.76,52,,r23-insertion-delay.rst
r22,7f7b7cd,final,26.4,,,,,0,18.9,0,0,256522,337119,793.85 x 158.76,52.7,2520,r22-encapsulator-region.rst
r24,7f7b7cd,final,31.6,,,,,0,13.9,0,0,256522,324434,801.95 x 160.38,51.9,2880,r22-encapsulator-region.rst
r25,68f1bf9,final,9.4,,,,,0,15.6,0,0,262937,,806.00 x 161.19,51.5,2200,r22-encapsulator-region.rst
r26,68f1bf9,final,2.5,,,,,0,16.6,0,0,262937,,804.65 x 160.92,52.2,2400,r22-encapsulator-region.rst
r27,68f1bf9,final,2.5,,,,,0,16.6,0,0,262937,,804.65 x 160.92,52.2,2280,r27-signoff.rst
r28,68f1bf9,final,4.6,,,,,0,16.6,0,0,262937,,804.65 x 160.92,,960,r27-signoff.rst
r29,68f1bf9,final,2.5,,,,,0,16.6,0,0,262937,,804.65 x 160.92,,1980,r27-signoff.rst
r30,68f1bf9,final,2.6,,,,,0,16.6,0,0,262937,,804.65 x 160.92,,1140,r27-signoff.rst
r31,68f1bf9,global_route,11.0,,,,,0,16.4,0,,262937,,804.65 x 160.92,,,r31-scan-order.rst
r32,68f1bf9,global_route,30.2,,,,,0,16.0,0,,262937,,804.65 x 160.92,,,r31-scan-order.rst
r33,68f1bf9,final,18.7,,,,,0,18.3,0,0,262937,,804.65 x 160.92,50.9,5640,r31-scan-order.rst
r34,68f1bf9,global_route,27.3,,,,,0,16.8,0,,262937,,804.65 x 160.92,,,r31-scan-order.rst
r35,slot loop,synth,-363.8,,,,,-121900.0,,,,261748,,,,,r35-slot-loop.rst
r40,107c993,global_route,18.5,,,,,0,16.1,1,,263198,,806.00 x 161.19,,,r40-scan-outputs.rst
r41,119e850,global_route,30.2,,,,,0,16.5,1,,264335,,807.35 x 161.46,,,r40-scan-outputs.rst
r41,119e850,final,8.9,,,,,0,14.7,0,0,264335,,807.35 x 161.46,51.0,3060,r40-scan-outputs.rst
r43,119e850 at 15.5% growth,global_route,31.1,,,,,0,16.5,1,,264335,,804.65 x 160.92,,,r41-signoff.rst
r43,119e850 at 15.5% growth,detail_route,,,,,,,,,4839,264335,,804.65 x 160.92,,,r41-signoff.rst
r44,119e850,global_route,33.8,,,,,0,15.3,1,,264335,,807.35 x 161.46,,,r41-signoff.rst
r44,119e850,final,3.8,,,,,0,19.1,0,0,264335,,807.35 x 161.46,,,r41-signoff.rst
r45,119e850,global_route,33.8,,,,,0,15.3,1,,264335,,807.35 x 161.46,,,r46-die-margin.rst
r46,119e850 at 0.54 um margin,global_route,14.1,,,,,0,19.8,1,,264335,,807.35 x 161.46,,,r46-die-margin.rst
r46,119e850 at 0.54 um margin,final,0.7,,,,,0,20.2,0,0,264335,,807.35 x 161.46,50.7,,r46-die-margin.rst
r47,119e850,global_route,29.7,,,,,0,16.5,,,264335,,807.35 x 161.46,,,r46-signoff.rst
r47,119e850,detail_route,,,,,,,,,8339,264335,,807.35 x 161.46,,,r46-signoff.rst
r48,119e850,global_route,29.7,,,,,0,16.5,1,,264335,,807.35 x 161.46,,,r51-routing-margin.rst
r49,119e850,global_route,31.8,,,,,0,17.3,1,,264335,,807.35 x 161.46,,,r51-routing-margin.rst
r49,119e850,detail_route,,,,,,,,,23067,264335,,807.35 x 161.46,,,r51-routing-margin.rst
r50,119e850 at density 0.56,global_route,27.8,,,,,0,18.1,1,,264335,,807.35 x 161.46,,,r51-routing-margin.rst
r50,119e850 at density 0.56,detail_route,,,,,,,,,181,264335,,807.35 x 161.46,,,r51-routing-margin.rst
r51,119e850,global_route,7.2,,,,,0,14.6,2,,264335,,807.35 x 161.46,,,r51-routing-margin.rst
r51,119e850,final,0.5,,,,,0,15.1,0,0,264335,,807.35 x 161.46,51.0,,r51-routing-margin.rst
r52,3f711f6,global_route,41.1,,,,,0,18.5,0,,266025,,808.70 x 161.73,,,r53-port-fixes.rst
r52,3f711f6,final,6.1,,,,,0,18.7,0,0,266025,,808.70 x 161.73,50.7,,r53-port-fixes.rst
r53,233351b,global_route,6.5,,,,,0,15.4,0,,292349,,857.30 x 171.45,,,r53-port-fixes.rst
r53,233351b,final,7.8,,,,,0,22.5,0,0,292349,,857.30 x 171.45,51.2,,r53-port-fixes.rst
r54,6e1fa5d,global_route,-93.9,,,,,-2862.7,18.0,0,,267485,,806.00 x 161.19,,,r54-underrun-refusal.rst
r54,6e1fa5d,final,1.3,,,,,0,16.9,0,0,267485,,806.00 x 161.19,51.8,,r54-underrun-refusal.rst
r55,83f7151,global_route,-144.9,,,,,-2257.5,16.1,0,,267485,,806.00 x 161.19,,,r55-clock-eco.rst
r55,83f7151,final,0.9,,,,,0,18.2,0,0,267485,,806.00 x 161.19,51.8,,r55-clock-eco.rst
r56,83f7151,final,1.0,,,,,0,18.2,0,0,267485,,806.00 x 161.19,51.8,,r55-clock-eco.rst
r57,8d036f3,global_route,-192.4,,,,,,2.0,0,,270749,,807.35 x 161.46,,,r57-write-room.rst
r57,8d036f3,final,9.4,,,,,0,15.6,0,0,270749,,807.35 x 161.46,52.6,3220,r57-write-room.rst
r58,cd5ad1a,global_route,13.6,,,,,,16.0,31,,270856,,808.70 x 161.73,,,r58-frame-start.rst
r58,cd5ad1a,final,0.8,,,,,0,18.7,31,0,270856,,808.70 x 161.73,52.1,,r58-frame-start.rst
r60,71c4890,global_route,8.6,,,,,,18.1,0,,271096,,809.62 x 161.73,,,r60-write-queue-takes.rst
r60,71c4890,final,1.5,,,,,0,17.4,0,0,271096,,809.62 x 161.73,52.0,2640,r60-write-queue-takes.rst
r61,71c4890,final,1.5,,,,,0,17.4,0,0,271096,,809.62 x 161.73,52.0,,r61-case-slew.rst
