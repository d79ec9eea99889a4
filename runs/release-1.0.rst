==========================
Run record: release-1.0
==========================

1. Run
======

One ``make signoff RECORD=1 RELEASE=1`` in a fresh clone of main at commit
3db9cbc, with build/ linked to a new, empty folder, started at 18:57 UTC,
six minutes into a session. Both levels were built and judged in that one
invocation: the frozen flow at its 8 threads, the command's run of the
frozen level with the release bars, the frozen own checks, the ECO stages
(4 threads, 8 for its two detailed routes), the command's run of the ECO
level with the release bars and the ECO's own checks. ``make signoff``
runs the steps that share no file side by side (runs/release-plan.rst);
its time stamps are quoted below.

What else ran on the machine: two CI runs of later commits (7a14852 and
8dfe526, on 7 of the 15 cores), and a testbench helper's late-bench runs,
all before the frozen detailed route's memory rose, and a process that
raised the out-of-memory priority of every other tool process so that none
could take the routes' memory. No file of the release clone changed during
the run.

Wall times, from the make log's time stamps and the stamps' file times
(UTC); peak memory from each step's log (``scripts/stage_times.py``):

=============================================  =======  =========  ========  ==========
Stage                                          Threads  Ended      Wall      Peak
=============================================  =======  =========  ========  ==========
synthesis                                      8        18:59:38   2.2 min   0.9 GB
floorplan                                      8        19:00:30   0.9 min   1.1 GB
placement                                      8        19:07:12   6.7 min   1.9 GB
clock tree                                     8        19:26:10   19.0 min  2.2 GB
global route and its repairs                   8        20:27:01   60.9 min  3.8 GB
detailed route and fill                        8        21:24:53   57.9 min  32.8 GB
extraction and threshold swaps                 4        21:29:14   4.4 min   n/a
finishing steps and GDS                        4        21:33:09   3.9 min   3.4 GB
``signoff run ... --record --release``         n/a      21:33:22   refused   n/a
``signoff run signoff/thames_dhr.toml          n/a      21:55:06   17.9 min  11.6 GB
--release`` (by hand)
ECO synthesis, beside the frozen run           4        21:35:34   2.2 min   n/a
ECO database to global route, beside it        4        21:49:19   13.7 min  n/a
own checks of the frozen level, beside the     4        22:00:04   10.7 min  n/a
ECO route
ECO detailed route                             8        22:55:53   66.6 min  33.7 GB  
ECO threshold swaps                            4        23:01:35   5.7 min   n/a
ECO hold round (7 buffers; its route 28.8     4 and 8  23:45:25   43.8 min  34.8 GB
min)
ECO finishing steps and GDS                    4        23:50:51   5.4 min   n/a
ECO instance list                              1        23:50:59   0.1 min   n/a
``signoff run ... --record --release``         n/a      23:51:00   refused   n/a
``signoff run signoff/thames_dhr_eco.toml      n/a      stopped    46 min    n/a     
--record`` (by hand)
``signoff run signoff/thames_dhr_eco.toml      n/a      stopped    46 min    n/a     
--release`` (by hand, beside it)
own checks of the ECO level, beside them       4        00:07:41   16.7 min  n/a
=============================================  =======  =========  ========  ==========

The frozen level took 156 minutes from an empty folder to its GDS, 16
fewer than signoff-10's stages; the ECO's detailed route took 5 minutes
more than eco-11e's, while the frozen own checks shared its first eleven
minutes.

2. Frozen level
===============

The frozen flow rebuilt run signoff-10's databases. Each stage was compared
with signoff-10's by ``scripts/db_digest.py`` (cells and places,
connections, wire lengths): 3_place, 4_cts, 5_1_grt, 5_3_fillcell and
6_final are the same, and the detailed route again had 34,988 violations
after its first pass and none at the end.

``make signoff`` called ``signoff run signoff/thames_dhr.toml --record
--release``, which the command refused at once ("SIGNOFF ERROR: CI and
releases compare figures with the record; write it in a run of your own").
The record of this level in runs/signoff.csv is signoff-10's, whose
database this is, so the release run of the level was made by hand in the
same clone, at 21:37, without ``--record``, so that its record check
compares this run's figures with signoff-10's.

.. code-block:: text

   signoff run signoff/thames_dhr.toml --release          (17 min 56 s, 11.6 GB)
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS thames_dhr: 29 passed; not applicable: frozen, antenna,
                rebuilt, levels, faults

Every figure of its report was compared with signoff-10's by
``scripts/compare_figures.py``: 107 of 109 are equal. The two that differ
are the RTL simulation time (2.76 s against 2.95 s, a run time) and
bench_min_cycles (3,741 against 3,001), the shortest bench run, which is
longer because the bench cases D5 to D8 and E1 to E3 and the configuration
change sweep joined the bench after signoff-10's commit. Setup +15.6 ps at
SS, hold +0.3 ps at FF, static drop 2.33% (VDD), 84,601 placed cells and
125.16 mW at TT are signoff-10's.

3. Late change level
====================

The ECO stages built the edit list of commit eeb583d (run eco-11f's) on
the release's frozen final database, and routed it for the first time.

* Edit list (eco_diff): 454 added registers, 4 added clock gates, 30
  changed registers, 2,349 cone cells, 2,809 new nets, 213 patched nets
  bound to frozen nets, four splices; 244 frozen nets drive their added
  loads through a buffer; 454 flops stitched at the tails of the 16 chains.
  Frozen clock arrivals on placement parasitics: none over 1 ps.
* Global route, after repair in a session of its own: setup -5.09 ps at
  SS (frozen paths, TNS -9.07 ps), added logic +21.35 ps, hold +16.36 ps
  at SS and -8.46 ps at FF, the same as eco-11f's figures.
* Detailed route: 39,471 violations after the first pass, 0 after the
  eighth (eco-11e: 39,235, 0 after the eighth), 66.6 min, 33.7 GB.
* Threshold swaps: 6 cells to SLVT; setup +2.66 ps at SS, hold -8.22 ps at
  FF on the flow's extraction.
* Hold round: 7 buffers (-8.22 ps on a register-file write-data pin, two
  scan inputs at -4.58 and -2.42 ps, four endpoints between -1.25 and
  +1.92 ps); its route went 87, 67, 67, 2, 2, 0 violations. After it, on
  the flow's extraction: setup +2.78 ps at SS, hold -2.62 ps at FF.
* Instance list (``make eco-instances``): 3,419 added (u_dedupe 2,313,
  fan-out buffers 467, u_expand 266, u_intake 211, repair 83, clock 46,
  u_config_cdc 17, scan 16), 490.4 um2; 145 frozen gates removed; 5
  resized; 74 rewired.
* Layout picture: runs/release-1.0-eco-layout.png, made by ``make
  eco-image`` on the ECO's final database (added cells in black).

``make signoff`` called ``signoff run signoff/thames_dhr_eco.toml --record
--release`` at 23:51, which the command refused as it did the frozen one.
``--record`` and ``--release`` runs of the level were then started by hand
in the release clone at 23:51, side by side (7 cores each), beside the
ECO's own checks and ``make views-eco``. Shared so, they ran far slower
than eco-11e's 27-minute run alone, and both were **stopped at 00:37**,
46 minutes in, before their gatesim, mutants and drc checks had ended, so
that the session could land within its time. Neither run gave a verdict,
a report.json or a record, and runs/signoff.csv keeps eco-11e's figures
for this level. What had ended, the same in both runs:

.. code-block:: text

   PASS  lock, placement, size, structure, grid, design, frozen (145 changes
         allowed by frozen.except), lvs, electrical, parasitics, corners,
         crossings, constrained, clocks, exceptions, sdc, macros, coverage,
         bench (16 of 16), power, routing, ir (2 of 2)
   slack 40 of 42: hold/func/FF and hold/shift/FF -2.617 ps,
         u_lookup.lane_result[0].data[85] QN to reorder[0].u_rob.bypass_data[85] D
   equiv 6 of 7, rtl 6 of 7: the only failing item of each is the stale
         pending row ("nothing fails under the pending row ...: remove the
         row"); the final netlist is proved equal to the ECO synthesis and
         the patched RTL, where eco-11e's differed in 191 and 189 registers
   not ended: gatesim, mutants, drc (record run); also power and routing
         (release run)

The equivalence rows are removed from signoff/pending. The gate-level row
stays, since its check did not end: eco-11e's late run failed on the lane
hold that the equivalence checks now prove mended.

4. Own checks
=============

Frozen level (in ``make signoff``, 21:49 to 22:00): check-scan 16 of 16
chains shift, check-xprop passes on the RTL and the final netlist,
check-vt 7.9% SLVT of 84,601 cells, check-floorplan 0 failures,
check-clocks every port register within the window at SS and FF (clk
insertion mean 198.5 ps, 170.6 to 255.7 ps). All pass.

ECO level (in ``make signoff``, 23:51 to 00:07): check-scan 16 of 16
chains shift (454 added flops at the chains' tails), check-xprop passes on
the RTL and the final netlist, check-vt 8.0% SLVT of 87,875 cells,
check-floorplan 0 failures. check-clocks **fails**: no port register is
outside its window, but 8,834 of the 11,685 frozen flops move by more than
1 ps from signoff-10's arrivals at SS (worst +10.4 ps, u_counters.snapshot
[281]) and 6,648 at FF (worst +6.6 ps), since the ECO's full detailed
route lays every frozen clock net anew (eco-11e: 8,173 and 6,467, worst
+14.0 and +8.7 ps). ``make signoff`` therefore ended with status 2 after
5 h 10 min, as its failed sign-off calls also made it.

``make views-eco`` wrote the ECO database's views in the release clone
(23:51 to 00:13, beside the ECO's sign-off runs) and read them back:
setup +2.8 ps at SS, hold -2.6 ps at FF, the figures of integration notes,
section 9.4.

5. Release bars
===============

Frozen level, ``signoff run signoff/thames_dhr.toml --release``:

.. code-block:: text

   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS thames_dhr: 29 passed; not applicable: frozen, antenna,
                rebuilt, levels, faults

ECO level, ``signoff run signoff/thames_dhr_eco.toml --release``: stopped
at 00:37 before its last checks ended, with no verdict line. Its slack
check had already failed with the two hold items above, so its release
bars would have failed while those items are open.

6. Open items
=============

* thames_dhr_eco is not signed off: hold -2.6 ps at FF on one frozen path
  (func and shift), and check-clocks' frozen clock arrivals
  (signoff/pending lists both with their figures and causes); the ECO runs of the command were stopped before gatesim, mutants and drc ended, so those three are undecided for this database.
  A second hold round, or a hold margin on the hold round's own route, and
  a route that keeps the frozen clock nets' wires have not been made.
* The release bars of the ECO level fail while those items are open.
* ``make signoff`` at commit 3db9cbc asked the command for ``--record``
  and ``--release`` in one run, which it refuses; the four runs of the
  command above were made by hand in the release clone on the release's
  databases. Commit 66f31b2 runs them as separate passes.
* The ECO's ``--release`` run ran beside its ``--record`` run, so that its
  record check read whichever record was in the clone when it reached that
  check (section 5).
* The ECO's hold round took 43.8 minutes, 28.8 of them a detailed route
  over the whole die for seven buffers; it is not cut.
