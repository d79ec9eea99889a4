==========================
Run record: release-1.0
==========================

1. Run
======

Run release-1.0 is ``make signoff`` of both levels in one fresh clone of
main at commit 3db9cbc, with build/ linked to a folder that was new and
empty when the run began. It spanned two sessions, in the same clone and
the same build folder, and no file of the clone changed between them:

* **First session**, ``make signoff RECORD=1 RELEASE=1``, 18:57 to 00:07
  UTC, six minutes into the session, 5 h 10 min. It made every stage of
  both levels from the empty folder and ran both levels' own checks. Its
  two sign-off calls failed at once, since the command refuses
  ``--record`` and ``--release`` in one run ("SIGNOFF ERROR: CI and
  releases compare figures with the record; write it in a run of your
  own"), so it ended with status 2 and no verdict. The runs of the command
  that were then made by hand are in section 7.
* **Second session**, ``make signoff RECORD=1``, 01:20 to 02:21 UTC, in
  the session's second minute, 1 h 1 min. make found every stage current
  and remade none; it rewrote only the ECO's instance list, a target
  without a stamp, with the same figures. It ran ``signoff run
  signoff/thames_dhr.toml --record``, the frozen own checks,
  ``signoff run signoff/thames_dhr_eco.toml --record`` and the ECO's own
  checks, and ended with status 2: the ECO level is not signed off and
  its check-clocks fails (sections 3 and 4).

The release's figures therefore come from stages made in the first
session and sign-off runs made in the second. Commit 3db9cbc asks for both
bars in one call when RECORD=1 and RELEASE=1 are given together; commit
66f31b2 runs them as separate passes.

What else ran on the machine: in the first session, two CI runs of later
commits (7a14852 and 8dfe526, on 7 of the 15 cores) and short runs of
the late bench for its new cases, all before the frozen detailed route's
memory rose, and a process that raised the out-of-memory priority of every other
tool process so that none could take the routes' memory; in the second,
that process again, and nothing else until the make had ended.

Wall times, from the make log's time stamps and the stamps' file times
(UTC); peak memory from each step's log (``scripts/stage_times.py``), or for
the command's run by hand from ``/usr/bin/time``:

=============================================  =======  =========  ========  ==========
Stage (first session)                          Threads  Ended      Wall      Peak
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
ECO synthesis, beside it                       4        21:35:34   2.2 min   n/a
ECO database to global route                   4        21:49:19   13.7 min  n/a
own checks of the frozen level, beside the     4        22:00:04   10.7 min  n/a
ECO route
ECO detailed route                             8        22:55:53   66.6 min  33.7 GB
ECO threshold swaps                            4        23:01:35   5.7 min   n/a
ECO hold round (7 buffers; its route 28.8      4 and 8  23:45:25   43.8 min  34.8 GB
min)
ECO finishing steps and GDS                    4        23:50:51   5.4 min   n/a
ECO instance list                              1        23:50:59   0.1 min   n/a
``signoff run ... --record --release``         n/a      23:51:00   refused   n/a
own checks of the ECO level                    4        00:07:41   16.7 min  n/a
=============================================  =======  =========  ========  ==========

=============================================  =======  =========  ========  ==========
Stage (second session)                         Threads  Ended      Wall      Peak
=============================================  =======  =========  ========  ==========
stages of both levels: none remade             n/a      01:20:40   0.3 min   n/a
``signoff run signoff/thames_dhr.toml          n/a      01:41:35   20.9 min  n/a
--record``
own checks of the frozen level                 4        01:54:50   13.3 min  n/a
ECO instance list (rewritten, same figures)    1        01:54:50   0.1 min   n/a
``signoff run signoff/thames_dhr_eco.toml      n/a      02:21:32   26.7 min  n/a
--record``
own checks of the ECO level, beside it         4        02:21:32   26.7 min  n/a
=============================================  =======  =========  ========  ==========

The frozen level took 156 minutes from an empty folder to its GDS, 16
fewer than signoff-10's stages; the ECO's detailed route took 5 minutes
more than eco-11e's, while the frozen own checks shared its first eleven
minutes. The second make's largest process peaked at 11.9 GB
(``/usr/bin/time``); which step it belonged to was not recorded.

2. Frozen level
===============

The frozen flow rebuilt run signoff-10's databases. Each stage was compared
with signoff-10's by ``scripts/db_digest.py`` (cells and places,
connections, wire lengths): 3_place, 4_cts, 5_1_grt, 5_3_fillcell and
6_final are the same, and the detailed route again had 34,988 violations
after its first pass and none at the end.

``signoff run signoff/thames_dhr.toml --record`` (second session):

.. code-block:: text

   PASS  gatesim      22 of 22 items passed, 795 s
   PASS  mutants      2 of 2 items passed, 911 s
   PASS  drc          3 of 3 items passed, 915 s
           note: the deck ran on 100 of the die's 496 windows; --seed draws others
   N/A   record       20 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS thames_dhr: 28 passed; not applicable: frozen, antenna,
                rebuilt, levels, faults, record

Its 20 recorded figures are those that runs/signoff.csv held for
signoff-10, value for value, so the record's frozen rows did not change.
Setup +15.6 ps at SS, hold +0.3 ps at FF, static drop 2.33% (VDD), 84,601
placed cells and 125.16 mW at TT are signoff-10's.

Every figure of the report of the level's ``--release`` run (section 6)
was compared with signoff-10's by ``scripts/compare_figures.py``:
107 of 109 are equal. The two that differ are the RTL simulation time
(4.67 s against 2.95 s, a run time) and bench_min_cycles (3,741 against
3,001), the bench's shortest run, which is longer because the bench cases
D5 to D8 and E1 to E3 and the configuration change sweep joined the bench
after signoff-10's commit.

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

``signoff run signoff/thames_dhr_eco.toml --record`` (second session),
the checks that did not pass and the last lines:

.. code-block:: text

   FAIL  equiv        6 of 7 items passed, 216 s
           fail pending/*: nothing fails under the pending row thames_dhr_eco:equiv: remove the row
   OPEN  slack        40 of 42 items passed, 344 s
           fail hold/func/FF: -0.002617 ns (at least 0), u_lookup.lane_result[0].data[85]$_DFF_P_/QN
                to reorder[0].u_rob.bypass_data[85]$_DFF_P_/D; 1 of 28423 endpoints miss
           fail hold/shift/FF: -0.002617 ns (at least 0), the same path; 1 of 28029 endpoints miss
   FAIL  rtl          6 of 7 items passed, 543 s
           fail pending/*: nothing fails under the pending row thames_dhr_eco:rtl: remove the row
   FAIL  gatesim      24 of 25 items passed, 1479 s
           fail pending/*: nothing fails under the pending row thames_dhr_eco:gatesim: remove the row
   PASS  drc          3 of 3 items passed, 1498 s
   PASS  mutants      2 of 2 items passed, 1559 s
   PASS  ir           2 of 2 items passed, 1594 s
   N/A   record       26 figures were written to runs/signoff.csv, not compared
   SIGNOFF FAIL thames_dhr_eco (not signed off): 25 passed; failed: gatesim,
                equiv, rtl; open: slack; not applicable: antenna, rebuilt,
                levels, faults, record

Every other check passed: lock, placement, size, structure, grid,
crossings, design, macros, frozen (145 changes allowed by frozen.except),
parasitics, electrical, corners, lvs, exceptions, clocks, constrained,
sdc, routing, coverage (100% of lines and branches), bench (16 of 16),
power (126.66 mW at TT) and goals.

The one real miss is hold at FF, by 2.6 ps, on one frozen path in func
and shift mode, which the hold round's route left worse than the
threshold swaps had (eco-11e: -2.0 ps on the same path). The three FAIL
lines are stale rows of commit 3db9cbc's signoff/pending, each of which
now names a check with nothing left to fail: the final netlist is proved
equal to the ECO synthesis and the patched RTL (eco-11e's differed in 191
and 189 registers), and every gate-level run passes on the synthesized
and the final netlist, 12 tests each from the starts seed1, seed2, seed3
and ones (eco-11e's late run
failed with 25 errors from the lane hold). The three rows are removed
from signoff/pending; its hold row stays. With them removed the level
would still not be signed off, since its slack check stays open.

Its figures against eco-11e's, the previous routed ECO database (the
edit list before commit eeb583d's fix)
(``scripts/compare_figures.py``, 72 equal, 60 differ): setup +2.8 ps at
SS (+4.4), hold -2.6 ps at FF (-2.0), cells added 3,419 (3,113) and
removed 145 (30), cell area 12,195.1 um2 (12,178.8), wire length
1,027,490 um (1,025,103), 126.66 mW at TT (126.63), static drop 2.33%
(2.33%), DRC stock markers in unjudged rules 79,542 (79,583).

4. Own checks
=============

Frozen level (second session, 01:41 to 01:54; the first session's made the
same figures): check-scan 16 of 16 chains shift, check-xprop passes on the
RTL and the final netlist, check-vt 7.9% SLVT of 84,601 cells,
check-floorplan 0 failures, check-clocks every port register within the
window at SS and FF (clk insertion mean 198.5 ps at FF, 170.6 to 255.7
ps). All pass.

ECO level (second session, 01:54 to 02:21; the first session's made the
same figures): check-scan 16 of 16 chains shift (454 added flops at the
chains' tails), check-xprop passes on the RTL and the final netlist,
check-vt 8.0% SLVT of 87,875 cells, check-floorplan 0 failures.
check-clocks **fails**: no port register is outside its window (clk at
SS: mean 333.5 ps, port registers -34.5 to +21.7 ps), but 8,834 of the
11,685 frozen flops move by more than 1 ps from signoff-10's arrivals at
SS (worst +10.4 ps, u_counters.snapshot[281]) and 6,648 at FF (worst +6.6
ps, u_counters.counter[351]), since the ECO's full detailed route lays
every frozen clock net anew (eco-11e: 8,173 and 6,467, worst +14.0 and
+8.7 ps).

5. Views
========

``make views`` wrote the frozen final database's views in the release
clone after the second make had ended (02:22 to 02:39, 17.5 min, beside
the frozen level's ``--release`` run) and read them back:

=====  ======  ==========  ========  ========  =============
Mode   Corner  Setup       Hold      clk mean  ring_clk mean
=====  ======  ==========  ========  ========  =============
func   SS      +15.6 ps    +21.9 ps  331.1 ps  150.0 ps
func   TT      +161.6 ps   +11.4 ps  245.5 ps  108.6 ps
func   FF      +205.7 ps   +0.3 ps   198.5 ps  86.2 ps
shift  SS      +5468.9 ps  +21.9 ps  331.1 ps  150.0 ps
shift  TT      +5591.8 ps  +11.4 ps  245.5 ps  108.6 ps
shift  FF      +5651.1 ps  +0.3 ps   198.5 ps  86.2 ps
=====  ======  ==========  ========  ========  =============

Every mode is fully constrained at every corner, the netlist links with
84,621 instances and 1,160 ports, and the LEF abstract and the three
Liberty views carry every port. These are the figures of signoff-9's
views in integration notes, section 9.1.

``make views-eco`` wrote the ECO final database's views in the release
clone in the first session (23:51 to 00:13, beside the ECO's sign-off runs
by hand) and read them back:

=====  ======  ==========  ========  ========  =============
Mode   Corner  Setup       Hold      clk mean  ring_clk mean
=====  ======  ==========  ========  ========  =============
func   SS      +2.8 ps     +18.9 ps  333.5 ps  152.9 ps
func   TT      +154.4 ps   +7.9 ps   247.7 ps  110.5 ps
func   FF      +198.0 ps   -2.6 ps   200.5 ps  87.6 ps
shift  SS      +5463.7 ps  +18.9 ps  333.5 ps  152.9 ps
shift  TT      +5584.5 ps  +7.9 ps   247.7 ps  110.5 ps
shift  FF      +5642.2 ps  -2.6 ps   200.5 ps  87.6 ps
=====  ======  ==========  ========  ========  =============

Each setup and hold figure equals the command's slack of its level at that
mode and corner to 0.1 ps (the frozen shift setup at FF reads 5651.0 ps in
the command's report).

6. Release bars
===============

Frozen level, ``signoff run signoff/thames_dhr.toml --release`` in the
release clone after the second make (02:21 to 02:39, 17.4 min, 11.6 GB), its
record check against runs/signoff.csv as the second make's ``--record``
wrote it:

.. code-block:: text

   PASS  gatesim      22 of 22 items passed, 793 s
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS thames_dhr: 29 passed; not applicable: frozen, antenna,
                rebuilt, levels, faults

The first session's run of the same command, by hand at 21:37 against
signoff-10's record, had ended the same way: ``PASS record 22 of 22``,
``SIGNOFF PASS thames_dhr: 29 passed``.

ECO level: ``signoff run signoff/thames_dhr_eco.toml --release`` was not
run after the second make, because the level's run did not give SIGNOFF
PASS and its open slack item fails the release bars. The first session's
``--record`` and ``--release`` runs of the level, made by hand side by
side from 23:51, were stopped at 00:37 before their gatesim, mutants and
drc checks had ended, and gave no verdict; the second session's
``--record`` run above replaces them.

7. Runs of the command by hand in the first session
===================================================

After the first session's sign-off calls were refused:

* ``signoff run signoff/thames_dhr.toml --release`` (21:37 to 21:55,
  17.9 min, 11.6 GB): SIGNOFF PASS, 29 passed, record 22 of 22 against
  signoff-10's figures. 107 of its 109 figures equal signoff-10's; the two
  that differ are the RTL simulation time (2.76 s against 2.95 s) and
  bench_min_cycles (3,741 against 3,001), the bench's shortest run, which
  is longer because the bench cases D5 to D8 and E1 to E3 and the
  configuration change sweep joined the bench after signoff-10's commit.
* ``signoff run signoff/thames_dhr_eco.toml --record`` and ``--release``,
  side by side, beside the ECO's own checks and ``make views-eco``:
  stopped at 00:37, 46 minutes in, so that the session could land. What
  had ended matched the second session's run.

8. Bench of the run
===================

The run's bench is commit 3db9cbc's. The late bench cases lone_leave (E19)
and plain_leave (E22) of specification section 18.5 landed after that
commit (8dfe526), so the release's bench runs did not hold them; CI's run
on the landing commits holds them.

9. Open items
=============

* thames_dhr_eco is not signed off: hold -2.6 ps at FF on one frozen path
  (func and shift), and check-clocks' frozen clock arrivals
  (signoff/pending lists both with their figures and causes). A second
  hold round, or a hold margin on the hold round's own route, and a route
  that keeps the frozen clock nets' wires have not been made.
* The release bars of the ECO level were not applied, since its open item
  fails them.
* Commit 3db9cbc's signoff/pending still held the equiv, rtl and gatesim
  rows of eco-11e, which the run found stale; they are removed.
* The run spanned two sessions: the first made every stage and the own
  checks, the second the two ``--record`` runs and the own checks again.
* The ECO's hold round took 43.8 minutes, 28.8 of them a detailed route
  over the whole die for seven buffers; it is not cut.
