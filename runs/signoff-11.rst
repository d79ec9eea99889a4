======================
Run record: signoff-11
======================

1. Run
======

One ``make signoff RECORD=1`` in a fresh clone of main at commit c0567ce,
the first commit with the configuration-apply fix in rtl/dhr_expand.v
(specification section 12.3), with build/ linked to a new, empty folder,
at the flow's 8 threads. It started at 23:09 and ended at 01:41 in the
threshold swaps, whose script stopped with an error (section 3). Its
processes ran with their out-of-memory priority raised to 500 from 01:10,
so that the base rebuild of run signoff-12 would be spared. No process
was ended by the kernel.

==================================  ========  ===========
Stage                               Ended     Wall
==================================  ========  ===========
synthesis                           23:12     2.8 min
floorplan                           23:13     1.1 min
placement                           23:21     8.8 min
clock tree                          23:39     17.8 min
global route and its repairs        00:33     54.3 min
detailed route and fill             01:35     61.7 min
==================================  ========  ===========

2. Synthesis
============

The fix changes one term of cfg_apply, but the flat design is mapped in
one pass, so the whole netlist came out different. The RTL of commit
931c533 (before the fix), synthesized on the same machine at 00:50 in a
clone of its own, gave 65,652 cells, and its placed database had
signoff-10's digests (cd289309a101edf7 for cells and places,
d8d94db838d392f5 for connections). The fixed RTL gave 64,469 cells, with a
different mix of cells throughout, for example:

=====================  ============  ============
Cell                   Before fix    Fixed RTL
=====================  ============  ============
AO21x1 (LVT)           4,228         3,485
AND2x2 (LVT)           1,671         2,009
AND3x1 (LVT)           1,653         2,104
AO211x2 (LVT)          75            27
=====================  ============  ============

3. Timing
=========

The flow's settings were found on the earlier netlist, over runs
signoff-1 to signoff-10. On the new one the flow read setup -114.6 ps after
the tree and -147.9 ps at the end of global route, against -19.2 ps for
signoff-9's database at the same point. A session on 5_1_grt.odb in func
mode (scan_en and test_mode held at 0, propagated clocks, global-route
parasitics) read -127.5 ps at SS and a total of -19.7 ns over 750
endpoints, most of them ROB and shadow-set paths:

==========================================  =========
Endpoint group                              Endpoints
==========================================  =========
u_dedupe.shadow_macro[*].data               244
reorder[*].u_rob.ready                      106
u_miss_tracker.waiters                      77
reorder[*].u_rob.head_copy                  64
reorder[*].u_rob.data_slice register files  58
others                                      201
==========================================  =========

The worst path runs from reorder[1].u_rob.head_copy[1].value[1] through 35
cells to raddr_in[0] of reorder[0].u_rob.data_slice[0]. Its launching flop
is clocked 42 ps after the mean flop arrival (414.6 ps against 372.3 ps),
and the register file 100 ps before it (272.0 ps):

.. code-block:: text

   414.6  clock network delay (propagated)
   1490.5 data arrival time
   1363.0 data required time (272.0 clock, -35.0 uncertainty, -50.0 setup)
   -127.5 slack (VIOLATED)

The detailed route ended clean (33,997 violations after the first pass, 0
after the sixth, 61 min at a peak of 32.8 GB). The flow's extraction of
the routed database then read:

.. code-block:: text

   repair: before  slow setup  -147.68 ps  hold    -0.09 ps  tns  -32713.44 ps
   repair: before  fast setup   190.23 ps  hold   -17.37 ps  tns       0.00 ps

flow/vt_swap.tcl made 56 swaps, which took the worst endpoints from
-147.7 to about -60 ps, and then stopped with ``invalid command name
"NULL"`` in its setup step, so the run wrote no 5_route.odb and reached
neither the sign-off command nor the late change.

4. Decision
===========

A setup miss of this size is beyond what the routed-database steps mend,
and closing it on a new netlist would repeat the work of runs signoff-1 to
signoff-10. The frozen database is therefore laid out from the RTL before
the fix, which reproduces release 1.0's database, and the fix is made as
an ECO on its routed database (run signoff-12).

Not done: no sign-off command run and no own check on this run's
databases. The error in flow/vt_swap.tcl was not traced; the stage has
always ended normally on the base netlist.
