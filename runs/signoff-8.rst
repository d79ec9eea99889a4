=====================
Run record: signoff-8
=====================

1. Run
======

A clean clone of main at commit 9f2122d, started with ``make signoff
SIGNOFF_ECO=0`` at 8 threads; commit 3dae30f was pulled into the clone
before global route began (it changes only ``flow/port_clock.tcl``, a
global-route input, and the clock report). Stage times: synthesis to
placement 23 min, tree 20 min, global route 47 min (0 overflow), detailed
route 53 min at a peak of 32.8 GB (34,672 violations after the first pass,
0 at the end).

Against signoff-7 the run has two changes:

- hold is repaired again on global-route parasitics after the port step
  moves its clock gates (``::port_clock_hold_repair``, hold margin 10 ps,
  setup margin 35 ps): 94 endpoints, 133 buffers, worst hold at global
  route -15.6 to +6.0 ps;
- the moves are followed by a placement estimate, without which that
  repair stopped with EST-0104 ("inconsistent parasitics state") in a probe
  on signoff-7's global-route database: the moved pins' nets stay marked
  invalid under the global-route estimate.

The routed timing ECO round was not run (``REPAIR_IN_FLOW`` now defaults
to 0).

2. Result
=========

.. code-block:: text

   SIGNOFF FAIL   28 passed; failed: slack
   FAIL  slack    setup/func/SS: -1.248 ps, reorder[1].u_rob.head_copy[1].value[0] QN
                  to reorder[0].u_rob.data_slice[0].u_regfile.u_macro/raddr_in[1]; 1 endpoint
                  hold/func/FF and hold/shift/FF: -1.407 ps, u_miss_tracker.response_data[244] QN
                  to u_miss_tracker.fill_buffer[244] D; 5 endpoints, 2.778 ps in all
                  the pending hold rows at SS and TT cover nothing
   PASS  every other check, record included (power 125.06 mW)

Hold at SS and TT is met, and the 49 hold misses of signoff-7 at FF are
down to 5 of at most 1.4 ps, all in the miss tracker's fill buffer.

The own checks passed (scan shift 16 of 16, four-state, SLVT 7.9% of
83,986 cells, clock window: port registers -37.7 to +27.2 ps at SS and
-25.8 to +20.8 ps at FF) except ``check-floorplan``, which read chains 4,
7, 9 and 12 as ending on no port. The post-route hold repair had put a
second buffer between those chains' output gates and their port buffers,
and the check looked one buffer deep; it now follows any number
(commit 6f3664c, runs/own-checks.rst), and passed on the same database.

3. Threshold swaps
==================

The last misses were mended on the routed database by the new vtswap stage
(``flow/vt_swap.tcl``), which swaps cells between LVT and SLVT twins of the
same outline and pins, so that no wire changes. On this database it took
setup at SS from -1.25 to +2.05 ps with six OA211x2 gates of the failing
path in SLVT, and hold at FF on the fill buffer by putting three of its
clock gates (u_miss_tracker.u_buffer_gate.u_cell_split1313 to 1315) in
SLVT. The second run of the command, on 3dae30f with the stage of b480abe
and the check fix of 6f3664c applied (a clone's own branch, not in main's
history), then read:

.. code-block:: text

   SIGNOFF FAIL   28 passed; failed: slack
   FAIL  slack    setup met
                  hold/func/FF and hold/shift/FF: -0.43 ps, scan_in[1] to
                  u_miss_tracker.fill_buffer[229] SI; 1 endpoint
                  the pending hold rows at SS and TT cover nothing

The one miss left is a chain head whose clock gate also clocks port
registers, which that version of the stage left alone. Its clock gate in
SLVT gains 3.6 ps there and moves its 16 registers 9.3 ps earlier at SS,
inside the 21 ps left in the window, so the stage now accepts such a swap
up to 10 ps (commit 2126f3c). The flow reads that path at -5.84 ps against
the command's -0.43 ps, since the command replaces the scan inputs' input
delay with its own port budget. That run of the stage was stopped, since
signoff-9 (runs/signoff-9.rst) had met every slack limit by then.

4. SRAM paths
=============

The clock report's new section lists each SRAM's lead and its worst paths.
The block's worst setup path before the swaps (-1.25 ps) ended on the
register file ``reorder[0].u_rob.data_slice[0]`` read address, whose clock
led the mean flop arrival by 71.6 ps at SS on signoff-7's database; that
led to the SRAM lead step of signoff-9.
