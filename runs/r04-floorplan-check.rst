r04: floorplan check on a spoiled database
==========================================

The floorplan check was run once on a copy of the placed database in which bank 1 was turned from R0 to MY in place, to see it fail.
It exits with 2 and names the bank, the channel and the keep-out that the turn broke::

  FAULT: bank u_queue_manager/g_bank[1].u_bank/u_macro is MY, not R0
  FAULT: pin channel before bank u_queue_manager/g_bank[1].u_bank/u_macro is 7.28 um
  FAULT: bank u_queue_manager/g_bank[2].u_bank/u_macro does not abut its western neighbour (16.74 um)
  FAULT: cell _088642_ lies in the keep-out of u_queue_manager/g_bank[1].u_bank/u_macro

On the database as placed the same check passes.

The stage checks were spoiled the same way.
A copy of the functional constraints without ``clk_fabric`` and with a misspelt reset port stopped the stage on 90 unclocked register pins and 218 unconstrained endpoints, and its log held the messages that the make rule stops on::

  [WARNING STA-0366] port 'rst_fabric_nx' not found. Near it: rst_fabric_n.
  [WARNING STA-0471] set_max_delay does nothing: one of its lists is empty.

A bank moved 1 um east into its neighbour stopped the stage check::

  STAGE FAIL: macros u_queue_manager/g_bank[1].u_bank/u_macro and u_queue_manager/g_bank[2].u_bank/u_macro overlap

An earlier grid without M6 straps over the extractor's register files stopped the power grid stage on ``PSM-0069`` (see r01).
A macro off the manufacturing grid or outside the die was not tried.
