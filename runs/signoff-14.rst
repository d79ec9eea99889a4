======================
Run record: signoff-14
======================

1. Run
======

``make signoff RECORD=1`` of both levels, three times, each in a fresh
clone of main, with build/ linked to one folder that began as a copy of
run signoff-13's build folder (runs/signoff-13.rst). The figures of this
record and of the README are the third start's.

Against signoff-13's commit 10edc11, commit 04abac8 keys the late
change's stages after synthesis by the checksum of their scripts and
settings instead of the dates of their files, adds a second hold round
(``make eco-hold2``) between the first round and the finishing steps, and
lists in the ECO configuration's [frozen] except list the 180 frozen
gates that flow/eco.tcl removed on signoff-13's database. No input of a
frozen stage, and no script or setting of a late-change stage before the
second round, changed: ``git diff 10edc11 2ca3445 -- flow scripts rtl
constraints eco tb tests model`` is empty, and in the Makefile the
recipes of those stages changed only in their prerequisites.

The late change's stage checksums did not exist in signoff-13's folder.
They were written in the first start's clone (``make
build/eco/stamps/STAGE.sum`` for the database, route, swaps and first hold
round; the route's and hold round's settings equal to the ones of
signoff-13's sum files), and the four stamps were then touched in stage
order, so that make took signoff-13's databases of those stages as
current. This adoption was done by hand, once; make did not decide it.

=======  ========  =============  ==================================================
Start    Commit    Time (UTC)     What it made
=======  ========  =============  ==================================================
first    04abac8   15:03 - 15:26  the frozen run (SIGNOFF PASS); found every
                                  late-change stage before the second round
                                  current; stopped in the second round with
                                  STA-0340, since flow/eco_hold.tcl loads the SDC
                                  named by its input's stem and
                                  5_7_eco_hold1.sdc did not exist. Stopped by
                                  hand during the frozen own checks.
second   2ca3445   15:26 - 17:06  commit 2ca3445 keeps that SDC; the copy step's
                                  stamp was deleted so that it ran again. The
                                  frozen run and own checks, the second hold
                                  round, the finishing steps, the late change's
                                  run and own checks (section 3). The late
                                  change's run failed only on the pending row of
                                  its hold miss, under which nothing failed any
                                  longer.
third    11cda53   17:12 - 18:14  commit 11cda53 rewrites signoff/pending. Found
                                  every stage current and made both levels'
                                  runs and own checks.
=======  ========  =============  ==================================================

Times of the second start: the frozen run 15:27:11 to 15:48:56; the frozen
own checks to 16:03:12, beside the second hold round (its search from
15:49, its route to 16:28), the finishing steps and ``make
eco-instances`` (to 16:33:32); the late change's run 16:33:32 to 17:06:03,
with its own checks beside it.

Times of the third start: the frozen run 17:12:25 to 17:33:45; the frozen
own checks to 17:44:33, beside ``make eco``, which found every stage
current and wrote the instance list again; the late change's run 17:44:33
to 18:14:04, with its own checks beside it. make signoff ended with a
nonzero status, since check-clocks on the late change's database failed.

Beside the runs, and reading their databases only, ran CI of commit
04abac8 on 7 of the 15 cores (15:04 to 16:10, 7 of 7 passed), and from
16:34 to 17:12, in the second start's clone, ``make views-eco`` and ``make
eco-image`` of the late change's final database, which the third start
did not change.

2. Frozen level
===============

``signoff run signoff/thames_dhr.toml --record`` on the frozen final
database, which is signoff-13's, in the third start (the first and second
starts gave the same line and figures):

.. code-block:: text

   SIGNOFF PASS thames_dhr: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Every figure of the report equals signoff-13's (runs/signoff-13.rst,
section 2) but the bench's simulation time: setup +15.433 ps at SS, hold
+21.9, +11.4 and +0.298 ps at SS, TT and FF, 64,449 synthesized cells,
power 125.165 mW, static drop VDD 2.33% and VSS 2.07%. The own checks
passed with signoff-13's figures: check-scan 16 of 16 chains,
check-xprop 10 control outputs known after reset (RTL and netlist),
check-vt SLVT 7.9% of 84,600 cells, check-floorplan 0 failures, and
check-clocks clk mean 331.5 ps at SS and 199.0 ps at FF with every port
register inside its window.

3. Late change
==============

The second hold round (second start) read the first round's routed and
extracted result:

.. code-block:: text

   eco_hold2: 13086 unbuffered endpoints of the first round read again, 20 risen above 30 ps
   eco_hold2: first round moved reorder[1].u_rob.bypass_data[162]$_DFF_P_/D by -7.86 ps (13.49 to 5.63)
   eco_hold2: first round moved reorder[0].u_rob.bypass_data[85]$_DFF_P_/D by -7.15 ps (7.10 to -0.05)
   eco_hold2: first round moved u_config_cdc.cfg_root_sig[184]$_SDFF_PN0_/D by -1.42 ps (24.78 to 23.36)
   eco_hold: buffer reorder[0].u_rob.bypass_data[85]$_DFF_P_/D, hold -0.05 ps at fast, setup 984.614258 ps
   eco_hold: 1 hold buffers inserted
   repair: after   slow setup     3.24 ps  hold    21.75 ps  tns       0.00 ps
   repair: after   fast setup   189.72 ps  hold     5.04 ps  tns       0.00 ps

Only two of the 13,086 endpoints moved by more than 3 ps, both D pins of
reorder bypass registers; why those two moved by 7 to 8 ps was not traced.
The route of the one buffer read 62, 38, 38, 1, 1 and 0 violations over
its passes. ``make eco-instances``: 3,352 cells added (clock 46, fan-out
452, hold 21, repair 85, scan 16, u_config_cdc 17, u_dedupe 2,313,
u_expand 272, u_intake 130), 180 frozen cells removed, 15 resized, 88
rewired, 483.0 um2 added.

``signoff run signoff/thames_dhr_eco.toml --record`` in the second start:

.. code-block:: text

   SIGNOFF FAIL thames_dhr_eco (not signed off): 28 passed; failed: slack; not applicable: antenna, rebuilt, levels, faults, record
   fail pending/hold/*/FF: nothing fails under the pending row thames_dhr_eco:slack:hold/*/FF: remove the row

and in the third start, with the row removed, on the same database (every
figure of the two reports equal but the bench's simulation time):

.. code-block:: text

   SIGNOFF PASS thames_dhr_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

=======================  ==========================================================
Check or figure          Result
=======================  ==========================================================
frozen                   pass: 180 changes, each in the except list; 3,352 cells
                         added, 15 resized, 0 moved
setup, func              +3.2 ps SS, +158.9 ps TT, +203.2 ps FF
hold, func               +21.8 ps SS, +11.1 ps TT, +5.0 ps FF
shift mode               setup +5,472.6 ps at SS; hold as in func
port skew (clk)          36.7 ps at SS (at most 58.8), 0 of 1,067 port registers
                         over
equivalence              12,139 registers against the synthesis of the patched RTL
                         (68,498 cells), 12,405 register next states against the
                         RTL
bench, gate level        12 tests (16 of 16 bench items); 24 of 24 gate-level runs
mutants, coverage        30 of 30 and 20 of 20; lines 841 of 841, branches 439 of
                         439
routing, DRC, LVS        0 router violations; pass
power                    126.6 mW at TT
static IR drop           VDD 2.33% (16.3 mV), VSS 2.07% (14.5 mV)
=======================  ==========================================================

The own checks on the late change's final database: check-scan (16 of 16
chains), check-xprop (10 control outputs, RTL and netlist), check-vt (SLVT
8.0% of 87,772 cells) and check-floorplan passed. check-clocks failed:
5,432 of 11,685 frozen flops arrive more than 1 ps away from the frozen
level's arrivals at SS (worst 11.84 ps, u_counters.snapshot[281]) and
4,985 at FF (worst 7.08 ps, u_counters.counter[277]), since the route
laid every frozen clock net anew; clk's mean insertion is 332.9 ps at SS
and 200.2 ps at FF, and no port register is outside its window (-35.2 to
+21.8 ps at SS, -23.9 to +25.9 ps at FF). That item stands in
signoff/pending. The second and third starts' own checks gave the same
figures.

``make views-eco`` wrote every view and read them back (integration
notes, section 9.4): func setup +3.2, +158.9 and +203.2 ps and hold
+21.7, +11.1 and +5.0 ps at SS, TT and FF, every mode fully constrained.
The picture runs/signoff-14-eco-layout.png is ``make eco-image`` of the
same database.
