======================
Run record: signoff-13
======================

1. Run
======

``make signoff RECORD=1`` of both levels in a fresh clone of main at
commit 10edc11, whose build/ was linked to the build folder of this run's
first start (section 4). That folder began as a copy of run signoff-12's
build folder (runs/signoff-12.rst), made by this flow from an empty
folder; signoff-12's side-by-side makes had raced on its finishing steps,
so their stamp was deleted from the copy, and nothing else of it was
changed. Against signoff-12's flow (commit 20eeff5), commit 9403d1c makes
each make write its new stage checksum under its own process id, so that
the side-by-side steps of ``make signoff`` cannot race on it, and commit
10edc11 makes the late change's route and hold round run the router on
the database itself (ECO_ROUTE_HOLD and ECO_HOLD_ROUTE_HOLD = none); no
input of a frozen stage changed. Before the first start, each stage's
checksum was computed in its clone (``make
build/thames_dhr/stamps/STAGE.sum``) and compared with the copied one:
synthesis, floorplan, placement, tree, global route, detailed route,
swaps, fix and finishing steps, and the fixed synthesis, all equal.

The first start remade the frozen level's finishing steps and GDS and
nothing before them. This run found every frozen stage current, and made
the late change's database again from its synthesis on, since its clone's
scripts are newer than the first start's database.

Beside the run, and reading its databases only, ran ``make views`` and the
layout picture of the frozen final database (working checkout, during the
first start), CI of commit 10edc11 on 7 of the 15 cores (07:20 to 08:17 UTC), and after
the run, in its clone, ``make views-eco`` and ``make eco-image`` of the
late change's final database.

Times (UTC): start 07:19:14; the command's run of the frozen level 07:19:30
to 07:44:19, with the late change's database made beside it (to 07:43);
the frozen own checks 07:44:19 to 08:02:59, beside the late change's
detailed route (07:44 to 09:07); the threshold swaps to 09:13; the hold
round to 09:54; the finishing steps to 09:59; the command's run of the late
change 09:59:06 to 10:30:44, with its own checks beside it. make signoff
ended with a nonzero status, since check-clocks on the late change's
database failed.

2. Frozen level
===============

``signoff run signoff/thames_dhr.toml --record`` on the fixed frozen
database (the first start's run gave the same figures):

.. code-block:: text

   SIGNOFF PASS thames_dhr: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

=======================  ==========================================================
Figure                   Result
=======================  ==========================================================
setup, func, SS          +15.4 ps, reorder[1].u_rob.head_copy[1].value[0] to the
                         register file of reorder[0] slice 1, raddr_in[1]
setup, func, TT and FF   +170.9 and +211.4 ps, from input update_credit[0]
hold, func, SS/TT/FF     +21.9, +11.4 and +0.3 ps; at FF
                         u_miss_tracker.response_data[32] to fill_buffer[32]
shift mode               setup +5,469.5 ps at SS; hold as in func
port skew (clk)          34.3 ps at SS (at most 58.8), 0 of 1,067 port registers
                         over
equivalence              11,685 registers against the synthesis of the fixed RTL
                         (64,449 cells); 11,951 register next states against the
                         RTL
bench, gate level        RTL 11 of 11 tests; 22 of 22 gate-level runs (synthesis
                         and final netlist), the order test with its gap trials
                         among them
mutants, coverage        30 of 30 and 20 of 20 control mutants; lines 764 of
                         764, branches 404 of 404
routing, DRC, LVS        0 router violations, 0 opens and shorts; the deck on 100
                         of 496 windows
power                    125.2 mW at TT
static IR drop           VDD 2.33% (16.3 mV), VSS 2.07% (14.5 mV)
=======================  ==========================================================

Against release-1.0's recorded figures (runs/signoff.csv before this
run), the command's figures moved only by the fix: setup at SS +15.609 to
+15.433 ps, hold at FF +0.325 to +0.298 ps, synthesized cells 65,632 to
64,449 (the synthesis of the fixed RTL, which the equivalence check
reads), power 125.164 to 125.165 mW, cell area 0.1 um2 less and wire
length 2 um more. The flow's extraction in signoff-12 had read the same
slack (+15.43 and +0.30 ps).

The own checks on the frozen final database all passed: check-scan (16
of 16 chains shift), check-xprop (10 control outputs known after reset,
RTL and netlist), check-vt (SLVT 7.9% of 84,600 cells), check-floorplan
(0 failures) and check-clocks (clk 10,668 flops, mean insertion 331.5 ps
at SS and 199.0 ps at FF; every port register inside its window at both
corners). The clock mean is 0.4 ps at SS and 0.5 ps at FF above
release-1.0's (331.1 and 198.5 ps); the cause was not traced.

``make views`` of the frozen final database (from the working checkout,
VIEWS_RESULTS set to this run's results) wrote every view and read them
back; its figures are in the integration notes, section 9.

3. Late change
==============

The route removed the wires of all 86,998 routed signal nets and routed
them again on 8 threads; its passes read 38,923, 8,176, 6,811, 344, 51, 1
and 0 violations. The extraction before the swaps read setup -5.82 ps at
SS and hold -6.67 ps at FF; 16 cells swapped to SLVT left setup +2.10 ps
and hold -2.68 ps. The hold round buffered the 20 endpoints below 5 ps at
FF (the worst -2.68 ps, at a register file's wdata_in[21]), and the flow's
extraction of its routed result read setup +3.26 ps at SS and hold
-0.05 ps at FF.

``signoff run signoff/thames_dhr_eco.toml --record`` on the late change's
final database:

.. code-block:: text

   SIGNOFF FAIL thames_dhr_eco: 27 passed; failed: frozen; open: slack

=======================  ==========================================================
Check or figure          Result
=======================  ==========================================================
frozen                   fail: placement, 36 changes not excepted (_086018_ removed,
                         _086024_, _086030_, _086031_, _086032_ and 31 more), and
                         listed, 2 except names that match no change (_112731_,
                         eco_hold_buffer_*): the configuration's except list named
                         release-1.0's removed gates, and this database's ECO
                         removed 180 frozen gates, 144 of them listed
slack                    open: hold at FF -0.053 ps in func and shift, 1 endpoint,
                         the frozen path u_lookup.lane_result[0].data[85] to
                         reorder[0].u_rob.bypass_data[85] D, which the hold round
                         left unbuffered at +7.10 ps and its route moved
setup, func              +3.3 ps SS, +163.5 ps TT, +204.3 ps FF
hold, func               +21.1 ps SS, +10.3 ps TT, -0.053 ps FF
shift mode               setup +5,471.5 ps at SS
equivalence              12,139 registers against the synthesis of the patched RTL
                         (68,498 cells), 12,405 against the RTL
bench, gate level        16 of 16 bench items; 24 of 24 gate-level runs
mutants, coverage        30 of 30 and 20 of 20; lines 841 of 841, branches 439 of
                         439
routing, DRC, LVS        pass
power                    126.63 mW at TT
static IR drop           VDD 2.33% (16.3 mV), VSS 2.07% (14.5 mV)
=======================  ==========================================================

The own checks on the late change's final database: check-scan (16 of 16
chains), check-xprop (RTL and netlist), check-vt (SLVT 8.0% of 87,771
cells) and check-floorplan passed; check-clocks failed, with 5,509 frozen
flops whose arrival moved by more than 1 ps at SS (worst 11.93 ps,
u_counters.snapshot[281]) and 4,978 at FF (worst 7.12 ps,
u_counters.counter[277]), since the route laid every frozen clock net
anew; no port register was outside its window. ``make eco-instances``:
3,351 cells added (clock 46, fan-out 452, hold 20, repair 85, scan 16,
u_config_cdc 17, u_dedupe 2,313, u_expand 272, u_intake 130), 180 frozen
cells removed, 15 resized, 87 rewired, 482.9 um2 added. ``make views-eco``
wrote every view and read them back: func setup +3.3, +159.4 and
+202.8 ps and hold +21.1, +10.3 and -0.1 ps at SS, TT and FF.

Commit 04abac8 lists this database's 180 removed gates in the except list
and adds a second hold round; run signoff-14 (runs/signoff-14.rst)
follows on this run's stage databases.

4. First start: the held route
==============================

The first start was ``make signoff RECORD=1`` in a fresh clone of commit
9403d1c, from 05:52 to 07:18 UTC, with the held route of policy signal as
the late change's default route. It made the frozen level's finishing
steps (05:52 to 05:57), the command's run (05:57 to 06:18, SIGNOFF PASS,
the figures of section 2), the late change's database beside it (to
06:20) and the frozen own checks (06:20 to 06:35, all passed), and then
the held route:

.. code-block:: text

   held_route: policy signal: 84544 nets held (2391 clock, 82153 signal; 1673958 shapes as special wires),
               6106 nets to route, 2454 kept signal nets rerouted for crossing 3331 changed cells

Its first route (06:20 to 07:13, 8 threads) read 12,279, 3,169, 2,627,
258, 73, 43, 43, 32, 28, 28, 28, 26, 26, 22, 22, 22, 22, 31, 25, 25 and 25
violations over its passes, as eco-12b had (runs/eco-12.rst, section 4).
The splice copied 6,087 routed wires and read all 84,544 held nets back
equal, and drt::check_drc then read 2,515 violations on the spliced
database:

==========================  ==========
Nets of the violation       Count
==========================  ==========
held and routed             1,211
held only                   1,078
routed only                 224
other and routed            2
==========================  ==========

Most are corner spacing and end-of-line keep-out on M2 and M3 (615
corner spacing on M3, 408 end-of-line keep-out on M2, 356 corner spacing
on M2, 313 end-of-line keep-out on M3). The mending pass began to route
639 nets again around 1,211 boxes kept clear. The run was stopped at
07:18, in that pass's pin access, for not converging: the violations
between held nets alone need the second pass to route their held nets
too, every round costs a route of its own, and the hold round's route
(policy kept) would meet the same. Whether the 1,078 violations between
held nets are also in the frozen final database, which the command's
routing check reads as clean, is not known: the router's rule check of
that database has not run to its end. Commit 10edc11 then made the full
route on the database itself the default, and this run followed.

