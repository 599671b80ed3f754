r59: an acknowledge raised before the bridge's access ends, and the bench checks that show it
=============================================================================================

r59 is a bench change alone: the RTL is that of commit cd5ad1a, unchanged, and no layout was run. The layout figures
stay those of r58.

The fault
---------

In the line half of the register bridge (``srs_register_bridge``), the acknowledge is loaded with ``request_line &&
!armed`` in the cycle in which ``line_done`` is high, and cleared while the request is low. With that test inverted
(``if (!(line_done))``), the acknowledge rises one line cycle after the access is accepted, while the access is still in
the register pipeline, three or four line cycles before ``line_done`` loads the read data and the error flag. It
passed every bench run of the sign-off's bench group on commit d5a277f.

In a transfer that nothing disturbs it changes no data at the ports: the acknowledge still crosses two synchronizer
stages on ``clk_fabric`` (2.0 ns) and the slave loads ``ahb_hrdata`` one fabric edge after that, so the read data,
loaded 2.8 to 3.8 ns after the early acknowledge, is there when the slave takes it. What it changes at the ports is:

- the count of wait states: the transfer ends sooner than the seven to nine wait states that the Salween-SRS interface
  (AHB-Lite) gives for a transfer through the bridge (six in every failure that the bench printed on the mutant);
- a read cut by a line reset: once the early acknowledge has reached the fabric half, a line reset that clears the
  register pipeline before ``line_done`` leaves the earlier access's word in the bridge, and the read ends OKAY with
  that word, where the Salween-SRS interface (AHB-Lite, Collisions) allows only OKAY with the register's value or ERROR.

The bench's line reset case entered the reset 13 to 16 line cycles after the read's address phase, mostly after the
access had ended, and no check counted wait states, so neither effect was checked.

The checks
----------

- ``ahb_transfer`` fails any transfer answered OKAY after fewer than seven wait states. Only the lower count is
  checked; the upper count (nine, or twelve with a synchronizer that resolves late, and 13 to 18 after a fabric reset)
  is not.
- ``resets_line_near_read`` takes the first line cycle of its reset point and their spread, and ``test_resets`` runs it
  twice: 36 reads with the reset entered 13 to 16 line cycles after the address phase, as before, and 60 reads with it
  entered 3 to 12 line cycles after. Each read now follows a read of another register that returns another value, so
  an OKAY answer that carries the earlier word fails.

Runs
----

``make function`` (``signoff run --only lock,design,bench,coverage,mutants``) on commit e5bc1f3, whose RTL is
cd5ad1a's::

  PASS  lock         2 of 2 items passed, 0 s
  PASS  design       14 of 14 items passed, 8 s
  PASS  bench        17 of 17 items passed, 144 s
  PASS  coverage     3 of 3 items passed, 184 s
  OPEN  mutants      1 of 2 items passed, 778 s
        fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent)

Coverage reads 99.54% of the lines (3,245 of 3,260) and 98.99% of the branches (783 of 791), and 19 of 20 mutants in
control are caught, as on d5a277f's bench; the group's draw of 30 mutants does not hold this fault, and its five
survivors are the same (pending row).

From the bench group's ``resets`` run::

  reads near a line reset, entered 13 to 16 line cycles after the address phase: 30 of 36 answered OKAY
  reads near a line reset, entered 3 to 12 line cycles after the address phase: 0 of 60 answered OKAY

The same command ran on clean clones outside the tree, each with the inverted test applied by hand to line 77 of
``rtl/srs_register_bridge.sv``:

============================================ =====================================================================
bench                                        result on the mutant
============================================ =====================================================================
d5a277f's bench                              17 of 17 items pass (the fault survives, as reported)
e5bc1f3's, wait-state check taken out        the ``resets`` run fails: 21 of the 60 early-reset reads answered
                                             OKAY, 12 of them (reset entered 9 to 11 line cycles after the
                                             address phase) with the earlier read's word
e5bc1f3's bench                              all 12 runs fail; every failure printed reads six wait states
============================================ =====================================================================

``make bench-clients`` (the ``alone`` run at 32 clients, with the landing's bench) passes. Not run with the new
checks: the gate-level simulation of the netlists (sign-off gatesim group), which needs a layout run's netlists.

The landing commit after e5bc1f3 changes one comment of the bench (its reference to the interface) and the documents.
``.ci/run`` ran on a clean clone of e5bc1f3 and passed its five steps in 32.1 minutes.
