=============================================
Run record: first full sign-off (signoff-1)
=============================================

1. Run
======

``make signoff RECORD=1`` on a clean clone of commit 6ecbba4 with an empty
build folder, 8 threads: synthesis to GDS took 2 h 01 min (detailed route
66 min at a peak of 31.6 GB), the ``signoff run`` 16 min, the own checks
about 10 min. Placement, tree and global route repeated runs ``cts-groups``
and ``grt-3`` exactly (same slack figures at every step). A detailed route
started beside it on the same machine was stopped by the kernel for want of
memory: one detailed route at a time fits in 47 GB.

The verdict is **SIGNOFF FAIL**: 25 checks pass, ``slack``, ``electrical``
and ``ir`` fail, and ``frozen``, ``antenna`` (the kit has no antenna rules),
``rebuilt``, ``levels``, ``faults`` and ``record`` (the figures were written,
not compared) do not apply. Every miss stands in signoff/pending with its
figure. ``make signoff`` then ran all five own checks, which passed, and
failed as a whole because the command failed.

2. Sign-off summary
===================

.. code-block:: text

   PASS  bench        15 of 15 items passed
   PASS  equiv        6 of 6 items passed
   PASS  coverage     3 of 3 items passed
   PASS  crossings    8 of 8 items passed
   FAIL  electrical   6 of 13 items passed
           fail slew/func/SS: 68 pins over; worst place13371/A 0.4193 ns (at most 0.32)
           fail port_buffers: 16 ports meet logic with no buffer or pad between: scan_out[0], ...
   FAIL  slack        37 of 42 items passed
           fail setup/func/SS: -0.058176 ns (at least 0), reorder[1].u_rob.head[1]$_SDFF_PN0_/QN to u_dedupe.queued_value1[138]$_DFF_P_/D; 155 of 27297 endpoints miss, by 2.207 ns in all
           fail hold/func/FF: -0.002332 ns (at least 0), scan_in[3] to u_lookup.lane_result[0].data[144]$_DFF_P_/SI; 2 of 27031 endpoints miss
   PASS  lvs          7 of 7 items passed
           note: asap7 has no LVS deck: the GDS's metal and vias were traced to the cells' pins, and no device was extracted
   PASS  rtl          7 of 7 items passed
           note: not a full proof: 2 of 38851 compare points rest on 20000 random cycles (u_config_cdc.command_held[2], u_config_cdc.command_held[3])
   PASS  routing      5 of 5 items passed
   PASS  drc          3 of 3 items passed
           note: the deck ran on 100 of the die's 496 windows; --seed draws others
           note: 59513 markers lie in 17 rules that stock blocks break too, and are not judged
   PASS  gatesim      22 of 22 items passed
   PASS  power        4 of 4 items passed
   PASS  clocks       16 of 16 items passed
   PASS  sdc          21 of 21 items passed
   FAIL  ir           0 of 2 items passed
           fail drop/VDD: 4.464 % (at most 3), 31.2 mV at reorder[1].u_rob.data_slice[0].u_regfile.u_macro (83.398, 137.04)
           fail drop/VSS: 4.038 % (at most 3), 28.3 mV at reorder[1].u_rob.data_slice[1].u_regfile.u_macro (83.398, 165.12)
   SIGNOFF FAIL thames_dhr (not signed off): 25 passed; failed: ir, slack, electrical

The lines are cut from the run's output; the checks not shown passed.

3. Worst paths per mode and corner
==================================

From the ``slack`` check (ns; the command times TT as well).

=====  ======  ========  ===========================================================
Mode   Corner  Check     Worst slack and path
=====  ======  ========  ===========================================================
func   SS      setup     -0.0582  reorder[1].u_rob.head[1] to u_dedupe.queued_value1[138]
func   SS      hold      -0.0002  scan_in[12] to u_dedupe.queued_value0[109] SI
func   TT      setup     +0.1917  reorder[1].u_rob.head[1] to u_dedupe.queued_value1[138]
func   TT      hold      +0.0049  scan_in[12] to u_dedupe.queued_value0[109] SI
func   FF      setup     +0.2657  update_credit[0] to u_emitter.credit_return[0]
func   FF      hold      -0.0023  scan_in[3] to u_lookup.lane_result[0].data[144] SI
shift  SS      setup     +5.5311  l2_arready to u_miss_tracker.round_robin_mask[7]
shift  SS      hold      -0.0002  scan_in[12] to u_dedupe.queued_value0[109] SI
shift  TT      setup     +5.6556  l2_arready to u_miss_tracker.round_robin_mask[7]
shift  TT      hold      +0.0049  scan_in[12] to u_dedupe.queued_value0[109] SI
shift  FF      setup     +5.7251  l2_arready to u_miss_tracker.round_robin_mask[7]
shift  FF      hold      -0.0023  scan_in[3] to u_lookup.lane_result[0].data[144] SI
=====  ======  ========  ===========================================================

The setup misses at SS are ordinary logic paths behind buffer trees (the
worst passes a BUFx16f with 91 loads and four more buffers of 23 to 36
loads), which global route read at +0.03 ps. The routed database's own
extraction, read by ``flow/repair.tcl``, gives -58.18 ps at SS as well, so
the flow's timer and the command's agree once the wires are extracted.

4. Layout
=========

.. image:: signoff-1-layout.png

Final database, fill and taps left out, coloured by unit as in the placed
trial: cache macros in the south-west, the ROB register files in the centre,
the shadow sets in the north, the miss tracker (red) and hazard table
(orange) in the south-east. Die 153.36 x 306.72 um; core 151.2 x 302.4 um.

5. Congestion
=============

Global route had no overflow on any layer (after repair):

.. code-block:: text

   M2              852013        307213           36.06%             0 /  0 /  0
   M3             1126397        511619           45.42%             0 /  0 /  0
   M4              861945        226671           26.30%             0 /  0 /  0
   M5              984225        291860           29.65%             0 /  0 /  0
   M6              766684        168078           21.92%             0 /  0 /  0
   M7              773280         72640            9.39%             0 /  0 /  0

.. image:: signoff-1-wires.png

Routed wire on the fullest layer of each 5 um tile, as a share of its tracks
(``make map-wires``; white below 0.2, then bands of 0.2 up to 0.8): 604, 679,
417 and 222 tiles, none at 0.8 or more. The busiest tiles are the channel
between the north shadow macros and the row above the ROB register files.
The map's wire length per layer (916,893 um in all) agrees with the detailed
router's count (918,837 um) within the rounding of the track pitches.

6. Static drop
==============

.. image:: signoff-1-drop-vdd.png

Worst VDD drop per 5 um tile from the ``ir`` check's pin voltages
(scripts/drop_map.py; white below 1%, then bands of 1% up to 4% and over):
692, 371, 81, 16 and 3 tiles. The drop gathers at the power pins of the
eight ROB register-file macros in the centre of the die, the furthest from
the feed points at the edges of the bump array, while the average drop is
0.85%. VSS (signoff-1-drop-vss.png) has the same shape, worst 4.04%. The
grid over those macros is to be reinforced; the limit is 3%.

7. Own checks on the final database
===================================

.. code-block:: text

   scan shift: 16 of 16 chains pass
   xprop: 10 control outputs known over 1119 cycles
   PASS vt_share: SLVT 7.3% of 79658 cells, limit 32%
   PASS check_floorplan: 0 failures
   PASS: every port register within the window at slow
   PASS: every port register within the window at fast

The clock report in this run read the final database without its extracted
wires (extract_parasitics reaches the timer only through a SPEF) and gave a
mean insertion of 204 ps at SS. Corrected and run again on the same
database, it agrees with the command's ``clocks`` check (port registers
+54.7 ps from the mean at SS, the command 54.7 ps):

.. code-block:: text

   clk: 10494 flops, insertion mean 312.4 ps, min 284.4, max 375.6, window 58.8 ps
     port registers 1055, offset from the mean -25.1 to +54.7 ps, skew 79.8 ps, outside the window 0
     SRAM clock pins 28, ahead of the mean flop arrival by 33.6 to 86.4 ps (mean 61.2)
   clk: 10494 flops, insertion mean 189.1 ps, min 169.1, max 235.6, window 58.8 ps
     port registers 1055, offset from the mean -17.7 to +45.5 ps, skew 63.3 ps, outside the window 0
     SRAM clock pins 28, ahead of the mean flop arrival by 18.3 to 54.7 ps (mean 37.8)

The first block is SS, the second FF.

8. Timing ECO on the routed database
====================================

A first round of ``flow/repair.tcl`` on this database (run ``repair-1``)
buffered 36 output ports, repaired 35 slew misses, brought setup to +5.0 ps
and hold to the 10 ps margin with 941 hold buffers, and then lost the
routing: the detailed router, run with the wires of 2,402 changed nets
removed and the rest kept, reported 6,703 broken nets (checkConnectivity)
and crashed. The round now removes every signal wire and routes all nets
again along the incremental global route (``flow/repair_route.tcl``).

That round (run ``repair-2``, the committed scripts of 88c579d) ran on this
run's routed database in the development build: 9 minutes of repair, then a
full detailed route of 62 minutes that ended with no violation in the
router's own count. Its timer read setup -13.29 ps (TNS -76 ps) at SS and
hold +5.13 ps at FF on the extracted result. Its database was then copied
into the release build and ``make signoff REPAIR_IN_FLOW=1 RECORD=1`` ran
the finishing steps, the command and the own checks on it (run
``signoff-2``):

.. code-block:: text

   FAIL  lvs          6 of 7 items passed
           fail gds/wires: 12 wires, vias or pins of the database are missing from the GDS: on M2 at 132.816 88.713 um, ...
   FAIL  electrical   13 of 15 items passed
           fail pending/slew/*: nothing fails under the pending row thames_dhr:electrical:slew/*: remove the row
           fail pending/port_buffers: nothing fails under the pending row thames_dhr:electrical:port_buffers: remove the row
   FAIL  slack        41 of 44 items passed
           fail setup/func/SS: -0.013291 ns (at least 0), u_dedupe.compare_macro0[0]$_DFF_P_/QN to u_emitter.credits[3]$_SDFF_PN0_/D; 13 of 27297 endpoints miss, by 0.07597 ns in all
   OPEN  ir           0 of 2 items passed
   FAIL  drc          2 of 9 items passed
           fail rule/M2.S.6: 508 of 'Min. corner-to-corner spacing between two M2 : 20nm' ...; stock blocks have none
           fail rule/V1.M2.EN.2: 25163 of 'enclosure of V1 by M2 on one side : 5nm' ...; stock blocks have none
   FAIL  routing      4 of 19 items passed
           fail rules/Min_Area/M2: 18464 in .../routing/violations.txt ...
           fail rules/Corner_Spacing/M3: 6862 in .../routing/violations.txt ...
   SIGNOFF FAIL thames_dhr (not signed off): 22 passed; failed: routing, drc, lvs, slack, electrical; open: ir

The round did what it was for: no pin over the slew limit (worst 0.301 ns
at SS), every port buffered, hold met at every corner in both modes (worst
+8.7 ps at FF), and setup from -58.2 ps over 155 endpoints to -13.3 ps over
13. But the rerouted database breaks the technology rules in thousands of
places (minimum area on M2, corner spacing on M2 to M6, via enclosure) that
the router did not report, and 12 of its wires are missing from the GDS.
The cause is not yet found; the router's settings were taken from the
flow's route stage. One difference was seen after the run, in
``flow/repair.tcl``: its incremental global route does not read the
platform's routing-layer settings, which the flow's global route stage
reads (clock nets on M4 to M7, a 0.25 layer adjustment), so clock nets with
their double-spacing rule may have been guided onto M2 and M3. That is the
first thing to test, unverified so far. The stage therefore stays out of the default flow
(REPAIR_IN_FLOW=0), the release result is this record's signoff-1, and the
pending rows stand as signoff-1 gives them. The own checks passed on
signoff-2's database as well (scan shift 16 of 16, four-state 10 of 10,
SLVT 7.3% of 80,674 cells, floorplan, clock arrivals).
