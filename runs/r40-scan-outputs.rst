r40 and r41: the scan outputs after the tree, and the layout of the merged RTL
==============================================================================

r40 is the layout of the RTL with the head register (commit 107c993, run r39), and r41 that of the merged RTL with the head register and the read channels' order for requested tributaries (commit 119e850, runs r38 and r39).
Both were built with ``make srs-final`` on 8 threads into empty build folders.
On the way, the ``scan_order`` stage stopped three times on r40, and the third stop showed a fault in r33's netlist.

The scan order stage on r40
---------------------------

The stage finds each chain by following every scan input back to the flop before it, and then joins the flops again leaf by leaf.
On r40 it stopped on three things that timing repair had built on the new netlist:

* The scan input of ``u_ahb_slave/bridge_address[8]`` hung behind two inverters, the logic's own on the output of ``bridge_address[7]`` and one that repair added (``rebuffer235735``). The trace took only buffers.
* The scan input of ``u_encapsulator/u_store/write_entry[163]`` sat 18 stages deep in the repair tree of ``write_lane[67]``, a net of wide fan-out, past the trace's bound of 16.
* The way from the last flop of chain 1 to ``scan_out[1]`` passed an inverter pair, which the walk back from the port did not follow.

The trace now follows inverters and fails on an odd count, and its bound is 64 stages.

A fault in r33's netlist
------------------------

The walk back from each scan output had ended on the input of the first buffer after the chain's last flop, and the stage then moved that input to the new last flop.
Where repair had put the port behind a buffer that also drives logic, that logic was moved with it.
In r33's database after the tree, three of the eight paths share a net with logic: ``scan_out[6]`` passes nets of 15 and 7 loads behind ``u_queue_manager/u_read/fetch_tag[9]``, and chains 1 and 7 each a net of 2 loads.
In the routed r33 those loads follow ``fetch_tag[5]`` and the other new last flops instead, so r33 does not do what its RTL does.

The sign-off's IR drop group found it, in its workload run on r33's final netlist::

  ERROR ir           0 of 1 items passed, 1798 s
          error run: the workload test=workload,seed=1 fails on the final netlist: BENCH FAIL, after:
          BENCH ERROR at 505.412 ns (line cycle 537): egress tributary 0: unexpected or corrupted packet
  10033 line cycles, 9937 answers, 1560 packets queued, 1167 errors

The scan shift check had passed on r33, since the chains themselves were right, and no equivalence check had run on r33's final netlist.
An equivalence run of r33's final netlist against the RTL (``make srs-equiv EQUIV_STAGE=final``) ended with no answer after its budget of 1,200 s.
r30 and earlier layouts were stitched before the tree and never moved a port, so the fault starts with r31.

The stage now joins each scan output directly to the new last flop's output and removes only the buffers and inverters of the old path that are left without a load, by net name, so that a net listed twice is not touched after it is gone.
A shared repair buffer keeps its input.

Figures
-------

=================================== ============== ============== ==============
figure                              r33            r40            r41
=================================== ============== ============== ==============
RTL                                 68f1bf9        107c993        119e850
synthesized cells                   262,937        263,198        264,335
hop buffers and inverters removed   7              248            327
scan hops                           404,524 um     401,570 um     405,424 um
global route overflow               2 tracks       1 track        1 track
setup at global route, repaired     +30.23 ps      +18.52 ps      +30.24 ps
hold at global route, repaired      +16.01 ps      +16.11 ps      +16.54 ps
final setup (flow)                  +18.73 ps      not built      +8.94 ps
final hold (flow)                   +18.31 ps      not built      +14.74 ps
router violations                   0                             0
=================================== ============== ============== ==============

r40 was stopped at detailed routing once r41's RTL passed the bench, and r33 was built again from commit 4528825 on this machine, with the same final slacks as its first build.
r41 took 51 minutes from synthesis to GDS, with the bench, coverage and mutant runs and a sign-off run beside it.

Not done here: an equivalence proof of the final netlist of any of these layouts by the project's own target, which gave no answer on r33; the sign-off's equivalence and gate-level simulation groups on r41 stand for it (``runs/r41-signoff.rst``).
