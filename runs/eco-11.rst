=============================================================
Run record: eco-11, closing the third attempt's database
=============================================================

The eco-11 runs rebuild the third attempt's ECO database (runs/eco-10.rst)
on run signoff-10's final database with the queue design, the north-west
region and the own clock branches kept, and with the fixes below. Each
was judged at global route against eco-10d before the one detailed route.

1. Changes
==========

* The mask queues register their removal (Thames-DHR Specification,
  section 17.3). head_leave loads leave_pending, one flop per lane, and
  the queue's pointers, valid bits and mask_head take the step one edge
  later, while the match reads them with the pending step added. ``make
  eco-equiv-queue`` proves by k-induction that send_all and mask_pop are
  those of the removal at the leave edge in every cycle after a reset
  (Run record: own checks, section 8). The late Murphi run models the
  registered form (3,199,176 states, 186 to 201 s, cases E17 to E22 in
  specification section 18.5), and the review of design review section
  4.1 found no functional fault.
* The added flops go to the tails of the chains of their clock, so no
  frozen flop takes its scan input from an added one (specification
  section 17.8).
* The repair runs in a session of its own (section 2 below). flow/eco.tcl
  ends with the placed and globally routed database, flow/eco_repair.tcl
  repairs it on global-route parasitics with a setup margin of 19 ps, and
  flow/eco_timing.tcl times the result in a third session.
* scripts/eco_diff.py never matches a net driven inside a kept module by
  value, checks nearly constant matches over eight more random passes, and
  simulates the frozen netlist with its splices acting (section 4).

2. Hold on scan inputs after added flops
========================================

On eco-10d the command read -52.7 ps of hold at FF from
u_expand.u_mask_write.lane_write[1].mask_count[2] to the scan input of
reorder[0].u_rob.bypass_data[244], while the ECO's hold repair had left
its endpoints met. The ECO session of commit 3d70f65 was run again on
the same inputs (eco-10f's) with a report of that pin after each step,
and the same database was timed in sessions of its own. The figures
below are the path's slack at FF in ps and the delay of the capture
clock's leaf buffer clkbuf_leaf_17_clk.

=====================================================  ===========  ==========
Timer                                                  Slack        Leaf (ps)
=====================================================  ===========  ==========
ECO session, placement parasitics, before repair       no path      n/a
ECO session, after repair and after global route       no path      n/a
New session on its database, placement parasitics      -21.3        37.8
New session on its database, global-route parasitics   -50.0        58.8
The command on eco-10d's final database                -52.7        58.2
=====================================================  ===========  ==========

The ECO session found no path to the pin at all ("No paths found."). Its
timer had been built before the edits, and it kept no arcs into frozen
input pins that the edits disconnected and joined to new nets, such as a
frozen flop's scan input stitched behind an added flop, so neither the
repair nor its reports saw those paths. A session that reads the written
database times them, and on global-route parasitics it came within
2.7 ps of the command. The same fault hid the send-all splice: on
eco-11e's placed database a new session read -279.7 ps of setup to the
emitter's credit counters through eco_splice_inverter_1, where the ECO
session had read -5.1 ps for the whole block. The capture clock is the
gated clock of u_bypass_gate, 86 ps after the expand branch's at FF on
eco-10d, so the frozen flop could not follow an added flop without a
hold buffer.

The fix is at both causes. The repair now runs in a session that reads
the placed database, and the added flops sit at the chains' tails, where
no frozen flop follows them.

3. Runs at global route
=======================

The table compares the runs with eco-10d. Setup and hold are the added
logic's endpoints at global route, read by the timer named; over capacity
counts gcells whose route guides exceed the tracks
(``scripts/guide_usage.py``) in the band over the kept area (frozen 111
on M2, 19 on M3) and in the north-west region (frozen 0 and 0). Added
cells and area are from ``make eco-instances``.

=======  ==========================  =====  =====  =========  ==========  ========  ========  ========  ======
Run      Change                      Added  Area   Band M2/   Region M2/  Setup     Block     Hold      Hold
                                     cells  um2    M3 over    M3 over     ps        setup ps  ps        buffers
=======  ==========================  =====  =====  =========  ==========  ========  ========  ========  ======
eco-10d  third attempt (ECO          3,103  456.2  116/21     227/109     -41.5     -41.5     +6.6      121
         session's timer)
eco-11b  registered removal, tails,  n/a    n/a    122/20     219/104     +13.1     -88.8     -8.6      0
         no match inside kept
         modules
eco-11c  splices acting in eco_diff  n/a    n/a    n/a        n/a         +8.4      -88.1     -8.8      0
eco-11d  repair in its own session,  n/a    n/a    n/a        n/a         -29.7     -65.8     +5.3      n/a
         full global route
eco-11e  repair in its own session   3,107  462.6  126/20     355/245     +18.9     -3.1      +10.2     4
         on the incremental route
=======  ==========================  =====  =====  =========  ==========  ========  ========  ========  ======

The eco-11 figures are read by a session of their own on the written
database (flow/eco_timing.tcl). eco-11a, with the registered removal and
the chains' tails, had taken an internal AND of go_younger in dhr_rebind
for a shadow data net with the same nearly constant signature, so that
update_younger_clear read -157.4 ps after repair, and then stopped,
because the chain grouping reused the tile size variable. eco-11b and
eco-11c read -88.8 and -88.1 ps in the new session on the send-all
splice to the emitter's credit counters, which their ECO sessions had
not seen (-5.1 ps for the block). eco-11d repaired in a session of its
own after a full global route of every net, which put frozen paths
65.8 ps short, since frozen nets took other global routes than their
detailed wires; it was dropped. eco-11e keeps the incremental global
route of the edit session and repairs on it: block setup -3.1 ps
(frozen register-file address paths), added logic +18.9 ps against the
measured margin of 18.8 ps (below), hold +10.2 ps with 4 hold buffers,
and the repair and timing sessions agree to 0.01 ps. Its band reads 126
on M2, 4 gcells above the frozen count plus 10% (122), and its region
355 and 245; the hottest 5 um tile of the region reads 0.40 on M2 and
0.33 on M3, below the frozen die's hottest (0.44 and 0.47). head_leave
reaches leave_pending with +38.2 ps (lane 0) and +134.8 ps (lane 1) at
global route, where the queue registers had read down to -41.5 ps on
eco-10d; the worst added endpoints are now update_younger_clear's
(+18.9 ps).

The setup margin was measured on eco-10d: a new session timed its
global-routed database on global-route parasitics and its routed
database before the threshold swaps on the flow's extraction, which
read -6.2 ps after the swaps as the command did. Over the 101 added
endpoints within 100 ps of failing, global route read at most 18.8 ps
better than extraction (u_dedupe.u_rebind._2733_/D) and up to 35.7 ps
worse (the queue registers behind head_leave). Hold read at most 7.5 ps
better, inside the flow's hold margin of 10 ps.

4. Equivalence of the ECO netlist
=================================

``signoff run signoff/thames_dhr_eco.toml --only equiv -D
stage=5_1_eco_grt`` compares the ECO's global-routed netlist with its
synthesis register by register. It had never run on an ECO database: on
eco-10d the synthesis netlist was missing. On eco-11b it found 207
registers whose next state differs, all behind the lane hold, and on
eco-11e, with the frozen netlist simulated with its splices acting, still
191: 128 bits of u_intake.skid_beat, 51 of expand's lane registers, the
intake's position, argument count, skid and port valid and draw_ready,
u_miss_tracker.fill_valid and u_expand.bind_valid[0]. The causes were
three.

* A patched net that kept its RTL name was bound to the frozen net of that
  name without a look at its value. The frozen netlist computes
  u_expand.lane_register[0].load from lane_open's two terms in a gate of
  its own (_097367_), not from the net that the splice moves, so the name
  bound the held load to the old one. bind_valid[0]'s new next state and
  lane register 0's new enable were built on it and fell back onto the
  frozen cells.
* Random vectors do not prove a register unchanged. The intake's
  skid_load and header_load differ from their patched nets in 3 and 4 of
  4,608 vectors, and in none of eco_diff's 512, so their registers were
  never rebuilt.
* The tree stage had split clock gates into copies (u_cell_split970 and
  more), which the patched netlist lacks. A changed gate's copies kept
  the old enable: 39 of the 51 lane-register flops and 112 of the 128 skid
  bits sit on copies.

Commit eeb583d builds every patched net whose cone reaches added state or
a kept module, never matches a frozen net after a moved reader of a signal
splice, takes a register or gate whose next state reads the change as
changed, and gives each copy of a changed gate the new enable. The
command's check then proves all 12,139 registers of the global-routed
database (run eco-11f), where a register-level random simulation of 4,608
vectors also finds no difference (145 on eco-11e). eco-11f was built and
checked at global route only; it was not routed.

======================  ==========  ==========
Figure at global route  eco-11e     eco-11f
======================  ==========  ==========
equiv, registers        191 differ  12,139 of 12,139 proved
changed registers and   9           26 and 4, with 21 copies
gates
added cells, area       3,107,      3,412,
                        462.6 um2   489.9 um2
frozen gates removed    30          145
shielding buffers       146         244
band over M2/M3         126/20      120/19
region over M2/M3       355/245     327/232
block setup             -3.1 ps     -5.1 ps
added logic setup,      +18.9,      +21.4,
hold                    +10.2 ps    +11.0 ps
======================  ==========  ==========

5. Detailed route
=================

eco-11e's global-routed database was routed in full (``make eco-route``,
every signal wire removed, 8 threads) with the machine to itself apart
from analysis sessions of a few GB. The router's counts at the end of each
pass are listed below beside eco-10d's.

====  ========  ==========  ========  ==========
Pass  eco-11e   Time (min)  eco-10d   Time (min)
====  ========  ==========  ========  ==========
0     39,235    16.8        38,044    17.6
1     8,194     19.3        7,730     20.0
2     7,145     12.6        6,850     14.3
3     427       6.4         325       7.7
4     55        0.8         44        1.0
5     1         0.3         29        0.6
6     1         0.1         29        0.6
7     0         0.3         0         2.3
end   0         56.7        0         64.3
====  ========  ==========  ========  ==========

The route ended with no violation after eight passes, 61.4 minutes for the
stage at a peak of 33.5 GB, and its antenna check found no net or pin
violation.

6. Threshold swaps, hold round, finishing and the command's run
===============================================================

The routed database went through the threshold swaps, the one scripted
hold round (``make eco-hold``, commit c0cc1d4) and the finishing steps.
The flow's extraction read the figures below at each step.

=============================  ==========  ==========  ===================
Step                           Setup SS    Hold FF     Changes
=============================  ==========  ==========  ===================
routed, extracted              +15.7 ps    -9.7 ps     none
threshold swaps                +5.7 ps     -5.6 ps     6 cells to SLVT
hold round                     +4.5 ps     -2.0 ps     6 BUFx2, nets routed
                                                       again, 0 violations
=============================  ==========  ==========  ===================

The swaps could not mend six endpoints at FF, down to -5.63 ps at
reorder[0].u_rob.data_slice[1].u_regfile.u_macro/wdata_in[21]; the hold
round put a buffer in front of each, and its route of the touched nets
ended with no violation, but left a frozen path at -2.02 ps
(u_lookup.lane_result[0].data[85] to reorder[0].u_rob.bypass_data[85] D),
which no second round mended. ``signoff run signoff/thames_dhr_eco.toml
--record`` then ran on the final database, with the configuration of
commit 53c0e06 (frozen check listing eco-11e's 30 removed gates) and
signoff-10's final database as the frozen start. Its last line:

.. code-block:: text

   SIGNOFF FAIL thames_dhr_eco (not signed off): 18 passed; failed: size, structure, crossings, frozen, power, ir, parasitics, slack, record; open: gatesim, equiv, rtl; not applicable: antenna, rebuilt, levels, faults

size, structure, crossings, frozen, power, ir, parasitics and record
failed only on pending rows that no longer had a miss under them; their
own items passed, and the rows are removed. The misses are below.

.. code-block:: text

   fail hold/func/FF: -0.002023 ns (at least 0), u_lookup.lane_result[0].data[85]$_DFF_P_/QN to reorder[0].u_rob.bypass_data[85]$_DFF_P_/D; 1 of 28423 endpoints miss
   fail registers: 191 of 12139 registers' next states differ from the synthesised netlist (equiv)
   fail registers: 189 of 12405 registers' next states differ from the RTL (rtl)
   fail final/test=late: BENCH FAIL: 25 errors in run late (gatesim)

Setup meets at every corner (+4.4 ps at SS), DRC, LVS, routing, clocks,
the SDC, electrical, the bench (16 of 16 on the patched RTL), coverage,
mutants and the late goals pass, and the static drop is 2.33%. The
equivalence, RTL and gate-level failures are those of section 4: the
lane hold does not reach all of the intake and expand in eco-11e's
netlist, which the gate-level late run shows as a binding that is
neither sent nor suppressed. The frozen paths' worst slack is +4.4 ps
for setup at SS (signoff-10: +15.6 ps) and -2.0 ps for hold at FF
(signoff-10: +0.3 ps), both on frozen paths.

The own checks ran on the final database. check-scan shifts all 16
chains (the clk chains now 793 flops at most), check-xprop finds the 10
control outputs known over 1,119 cycles, check-vt reads 8.0% SLVT of
87,684 cells, and check-floorplan chains all 12,135 scan flops. check-clocks
fails: against signoff-10's arrivals, 8,173 of the 11,685 frozen flops
move by more than 1 ps at SS (worst +14.0 ps, u_counters.counter[351])
and 6,467 at FF (worst +8.7 ps). The placement-parasitic check of the
edit session had held them within 1 ps; the full detailed route lays
every frozen clock net anew, and extraction then reads the shifts. The
check had never run on a routed ECO database, and its reference option
had never reached the script from make's command line (commit of this
record).

``make eco-instances`` on the final database lists 3,113 added cells
(dhr_rebind's and the shared group's 2,313 in u_dedupe, 275 in u_expand,
17 in u_config_cdc, 361 fan-out, 85 repair, 46 clock and 16 scan
buffers), 30 removed frozen gates, 5 resized by the swaps and 34 cells
rewired; the added area is 463.1 um2, 8.5 um2 of it in the kept area.
runs/eco-11e-layout.png shows the routed database with the added cells
in black.

The stages' wall times at their thread counts are listed below.

=====================================================  =======  ==========
Stage                                                  Threads  Wall (min)
=====================================================  =======  ==========
ECO synthesis (``make eco-synth``)                     4        2.9
edit list, edit session, repair session, timing        4        12.5
session (``make eco-db``)
detailed route (``make eco-route``)                    8        61.4
extraction and threshold swaps (``make eco-vtswap``)   4        about 10
hold round (``make eco-hold``)                         4 and 8  38
finishing steps and GDS (``make eco-finish``)          4        6
``signoff run signoff/thames_dhr_eco.toml``            n/a      27
own checks on the final database                       4        about 15
=====================================================  =======  ==========

7. Open
=======

thames_dhr_eco is not signed off. eco-11e is the late change's best
routed database: it routes clean, meets setup, misses hold at FF by
2.0 ps on one frozen path, moves frozen clock arrivals by up to 14 ps
after the full reroute, and its netlist is not equivalent to the patched
RTL, so it is not fit for release. Commit eeb583d gives an edit list whose
global-routed database the command proves equivalent (eco-11f), at 489.9
um2 of added cells; it has not been routed. A route that keeps the frozen
clock nets' wires is the open step for the clock shifts.
