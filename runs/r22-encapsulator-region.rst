r22: the encapsulator in a region of its own, beside its pins
==============================================================

r18 placed the RTL with the egress rings with +55.8 ps of setup, but after global routing it missed the line clock by 353.6 ps (TNS -32.2 ns), with all 19 worst endpoints in the encapsulator and 140% of routing demand at the east end of the bank row.
Its pipeline stages, the ring copy and the fill registers were spread along the strip, and two fifths of the egress pins lay under the bank row, far from the output registers.

The floorplan now gives the encapsulator an exclusive region during global placement, from the east end of the bank row (plus the macro halo) to the core's east edge, over the full height of the core.
Its two 32x46 memories stand mirrored (MY) just east of the last bank, flush with the south edge, so that their pins face the region.
The bank row's centre moved from 50% to 46% of the core width, so that the region holds the encapsulator at the plan's density.
The egress pins lie over the middle 80% of the region's south edge and the ingress pins over the middle 70% of the extractor's part of the north edge, each in bus order, highest bit first.
Hard placement blockages cover every macro's halo.
The placer's own buffering is off during global placement, because its buffers join no region and were pushed out of it, and the region is removed again before detailed placement.
The specification's floorplan section derives each of these figures.

Trials
------

Five trials ran from the RTL of commit a996658, each to global routing and repair, on 6 to 8 threads; their databases were not kept.

======== ========================================================= =============== ================================ =========== ================
trial    change against the one before                             placed setup    global route, after repair       TNS         over capacity
======== ========================================================= =============== ================================ =========== ================
r22a     one region, memories R0 24 um east of the banks, pins 50% +46.2 ps        -165.7 ps                        -6.9 ns     18% of the die, 158% peak
r22b     memories centred on the south edge                        not recorded    -258.7 ps                        -0.57 ns    158% peak
r22c     16 byte stripes in a 35 um band                           -404 ps         stopped                          -342 ns     not routed
r22d     memories MY at the region's west end, placer buffering off +37.8 ps       +21.2 ps                         0           13%, 134 to 140% peak
r22e     egress pins over 80% of the region's edge                 +45.4 ps        +29.1 ps, hold +15.0 ps          0           11%, 140% peak
======== ========================================================= =============== ================================ =========== ================

The worst paths of r22a show what the first region left: the remainder's tributary select crossed 503 um (detour 2.4), the fill registers fed the ring copy over 240 um from the queue manager's return words, and the memories' pins, facing away from the region, drew the routes round them::

  s2_remainder <- s1_trib                          length 503 um, detour 2.4
  u_fill/fill_data <- u_queue_manager/word_data    -43.7 ps, 240 um
  u_store/ring_copy <- u_fill/fill_data            -40.4 ps

In r22b the memories stood in the middle of the egress edge, and the output pipeline had to go round them (``out_data`` from ``s11_old_select``, detour 3.8).
r22c striped the rings by byte lane to shorten the ring copy, but the copy's select (``s6_read_trib``) then fanned out over 517 um through 874 ps of buffers, and the run was stopped after placement.
r22d mirrored the memories so that their pins face east into the region, and kept the placer's buffers out of the region, and r22e spread the egress pins so that the output registers need not crowd the middle of the edge.
r22e reached +29.1 ps of setup and +15.0 ps of hold after global routing and repair, with 11% of the die above what detailed routing can fill, and became the floorplan of the committed flow, with hard blockages over the macros' halos added afterwards.

No trial was taken through detailed routing to the end: r22e's detailed routing was running (1,022 violations after its fifth iteration) when its machine was shut down.
