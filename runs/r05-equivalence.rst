r05: equivalence of the placed netlist
======================================

The placed netlist was proved equal to the RTL with ``make srs-equiv``.
The RTL was a copy of the tree taken while the queue manager and the encapsulator were being reworked, with the two tag connections of the top removed so that it compiled.
It was synthesized and placed by the project's own rules into a scratch build folder (218,460 cells and 49,378 registers after synthesis, three minutes from synthesis to the placed database on 4 threads).

Passing run
-----------

The rule took 3 min 56 s, of which the proof took 232 s of wall time and 629 s of processor time on 4 threads, in 7.9 GB.
The checker proved the two designs equivalent, with registers matched freely rather than by name, ``scan_en`` and ``scan_mode`` held at 0, both resets asserted at the start, the reference's unknown values free to take any value, no check of glitches on clocks and resets, and the 14 macros compared at their pins.
Its verdict lines are kept with the tool notes in ``tools/``.

It compared 168 outputs and 1,748 pins of the 14 macros, over 49,742 register bits of the RTL and 49,638 of the netlist.

A first try on the synthesized netlist, with the reference's unknown values taken as free inputs and no reset, ended after 17 minutes with no answer.
The reference holds x where a read can pass the end of an array, and without a reset the checker found no relation between the registers.
Both settings were changed before the run above.

Spoiled netlist
---------------

A copy of the placed database was made in which one ``AND2x2`` on a data path of the delineator (``_232708_``, feeding ``exit_offset_q[50]``) became an ``OR2x2``.
The netlist that the rule wrote from it differs from the good one in that line alone.
The rule failed on it, but with no answer rather than a difference, when the wall budget of that run ran out (2,400 s, and 3,687 s of processor time), and make stopped with the checker's exit code 2.

The inner stages of synthesis did not lead the search to an answer on this netlist, and no point of difference was named.
A fault is therefore reported as a failed rule, and its place has to be found by other means.
The budget is now 1,200 s, about five times the passing run, so that a spoiled netlist costs less time in the landing checks.

Not checked
-----------

The proof does not cover scan shift, the ``scan_out`` ports, glitches on clocks and resets, or the crossings between clock domains.
It was not run on the tree as it now stands, since the top and the reworked units did not yet compile together.
