===========================================================
Run record: stock clock tree on the trial netlist (stopped)
===========================================================

1. Run
======

The placed trial netlist (run place-16) was copied and taken through the
flow's stock clock-tree step (``do-cts``) with ``HOLD_SLACK_MARGIN = 10`` and
no project hooks, to see how the tree and the repair after it behave before
the clock stage is written. The run was stopped by hand during its setup
repair after about 25 minutes.

2. What the tools said
======================

The tree builder put all 200 macro clock pins on one macro tree beside a
register tree of 2,626 direct sinks and the gated branches:

.. code-block:: text

   [INFO CTS-0011]  Clock net "clk" for macros has 200 sinks.
   [INFO CTS-0011]  Clock net "clk_regs" for registers has 2626 sinks.
   [INFO CTS-0010]  Clock net "u_miss_tracker.capture_clk" has 263 sinks.

The repair after the tree started at -545 ps and stalled at -418 ps, always
on the update port:

.. code-block:: text

      Iter | ... |    WNS   |   StTNS    | Viol | Worst
        0* | ... | -545.165 |  -311140.0 | 2411 | update_valid[0]
       26* | ... | -421.933 |  -310927.4 | 2411 | update_valid[0]
      720* | ... | -417.898 |  -244873.1 | 2411 | update_valid[0]

3. Diagnosis
============

The stock step keeps the SDC as read before the tree. Its port delays count
from an ideal clock, so with propagated clocks every output register is
charged its whole insertion delay against the 411 ps that the update port
leaves inside the block. The violations are an artefact of the constraint
set, not of the logic, and the repair cannot converge on them.

4. Fix taken into the clock stage
=================================

The clock stage reads the SDC again after the tree with the tree marked as
built, so that ``at_mean_arrival`` gives the port delays their reference pin,
and repairs setup and hold only then (the flow's ``SKIP_CTS_REPAIR_TIMING``
with a hook after the tree). The macro tree is also to be joined to the
register tree, so that the SRAM clock pins arrive just ahead of the
registers instead of on a separately balanced tree.
