=========================================
Project history before release 1.0
=========================================

The README's status and list of weaknesses as they stood at commit 54f4cbe,
before the late change's third attempt was closed and before release 1.0,
are kept here unchanged in substance. The README now gives the current
state only. Figures below name the runs that made them.

1. Status at commit 54f4cbe
===========================


The design is not signed off. The RTL was frozen at commit 6bc6194 and
changed since only for a reason from a report: commit d8f8d09 cut the
fan-out of the ROB head pointer, the dedupe old-value select and the lookup
lane state, which started 285 of the 300 worst setup paths of run
signoff-1 (runs/fanout.rst), and f008e43 moved one declaration. The outline
is fixed in ``flow/setup.tcl`` from the frozen netlist: 9,488 um2 of
scan-netlist cells and 14,673 um2 of macros at 53% give a 1:2 core of
151.2 x 302.4 um (52.8%) in a die of 153.36 x 306.72 um (47,040 um2), and
the locked limits now hold the die area to 47,035 to 47,040 um2.

The frozen block is signed off: run signoff-10, one ``make signoff
SIGNOFF_ECO=0 RECORD=1`` from a clean checkout of commit 94f1bf3, ended
SIGNOFF PASS (28 checks passed; frozen, antenna, rebuilt, levels,
faults and record not applicable), with every own check passing
(runs/signoff-10.rst). Its detailed route was ended once by the kernel's
out-of-memory killer while other work shared the machine, and the same
command was started again in the same clone, which redid only the detailed
route and what follows. Every stage's database equals signoff-9's (cells
and places, connections, wire lengths by scripts/db_digest.py), and all of
its 109 figures but a simulation time equal signoff-9's:

- Setup at SS +15.6 ps; hold +21.9 ps at SS, +11.4 ps at TT and +0.3 ps at
  FF after the same six threshold swaps (five fill-buffer clock gates and
  one leaf buffer in SLVT, no wire changed).
- Port registers, port buffers, static drop (VDD 2.33%, VSS 2.07%),
  routing, DRC, LVS, equivalence, the gate-level bench and power pass.
- The command's DRC draws 100 of the die's 496 windows a run and never
  draws a window over the macros; eleven draws on signoff-10's final
  database (the run's and seeds 4 to 13) passed and cover 294 windows
  (59.3%), and further seeds add only a few each.

Run signoff-9 (runs/signoff-9.rst) had the same result from stages reused
by checksum, and signoff-8 (runs/signoff-8.rst), without the SRAM lead
step, missed setup by 1.2 ps and hold at FF by 1.4 ps before the swaps.

The routed-database timing ECO round (``make repair``, left out of
``make finish`` unless REPAIR_IN_FLOW=1) ran on signoff-6's routed database (run repair-6,
runs/repair-eco.rst). It buffered the 16 scan outputs and repaired hold at
every corner, and the command's routing, drc and lvs checks pass on its
result, but setup came out at -33.4 ps on 183 endpoints against a plan of
+6.7 ps. The incremental global route strips the wires of unchanged nets
beside the edits, and the plan still timed those on their old extraction.
Its detailed route stopped twice on DRT-1231 at untouched nets before the
third attempt, which the round now starts by itself, routed clean.

The late change is specified (specification section 17, after the reviews
in design review sections 3 and 4) and stands as patches in eco/ with its own
configuration, signoff/thames_dhr_eco.toml, whose function checks run in CI.
Its third attempt keeps the rebind masks of flagged draws in a queue of four
per lane, which holds its lane while full, and adds 452 flops and 4 clock
gates (385.3 um2 before buffering, against 606.4 um2 with the earlier
per-entry arrays). The ECO stage (``make eco``) synthesizes the added modules
whole, binds their ports to the frozen nets of equal simulated value,
splices the send-all term and the lane hold onto their frozen readers,
places the added logic of dedupe tile by tile in the free rows west of the
shadow macros at no more than the frozen placement's 90th-percentile tile
density, hangs each unit's flops on a clock branch of its own, and routes.
Run eco-10d (runs/eco-10.rst; the ECO files of commit 8282821 rebuild its
global-routed database to the same cells, nets and wire lengths) meets the
congestion targets at global route
with 3,103 added cells and 456.2 um2 and 121 hold buffers, and moves no
frozen flop's clock by more than 1 ps at placement, but 11 registers of the
mask queues miss setup there by up to 41.5 ps. Its full detailed route
ended with no violation after eight passes in 64 minutes (38,044 after the
first, against 34,988 for the frozen route), the late change's first
routed database. After the threshold swaps, ``signoff run
signoff/thames_dhr_eco.toml`` on it ended SIGNOFF FAIL with 18 checks
passed (DRC, LVS, routing, clocks, the bench and the late goals among
them): setup -6.2 ps on two queue registers, hold -52.7 ps at FF on 23
scan inputs of frozen flops after added flops, and a final netlist that
named a net and a cell alike, which stopped the netlist-based checks.
check-floorplan found scan chain 8 cut at the spliced compare_send_all[1].
Commit 3d70f65 fixes the names and the chain, checked at global route
(run eco-10f); the database has not been routed again with it. The second
attempt's full route had not converged (runs/eco-9.rst). thames_dhr_eco is
not signed off: its views and the release have not been made. The
hand-off views of the frozen final database are built and read back by
``make views`` (integration notes, section 9).

The figures in this README come from run signoff-10 (commit 94f1bf3)
unless a row or sentence names another run; the late change's come from
runs eco-10a to eco-10f (ECO files up to commit 3d70f65, runs/eco-10.rst).
The RTL is that of 6bc6194 with d8f8d09. Runs are recorded in
[runs/](runs/README.rst); runs/signoff.csv holds the recorded figures of the
last run made with ``--record``. signoff/pending lists the late change's
misses on eco-10d's final database with their causes.

.. code-block:: text

   | Target | Specification | Measured | Run |
   |---|---|---|---|
   | Core clock | 1176 ps, setup at SS with 5% OCV | met, WNS +15.6 ps | signoff-10 |
   | Ring clock | 5 ns | met | signoff-10 |
   | Hold at SS, TT and FF | met | met at every corner, +0.3 ps at FF after six threshold swaps (-2.4 ps before, by the flow's extraction) | signoff-10 |
   | Shift mode | 10 ns, setup and hold | met | signoff-10 |
   | Port registers | within 58.8 ps of the mean clock arrival | -33.4 to +23.6 ps at SS, -22.4 to +15.7 ps at FF | signoff-10, make check-clocks |
   | SRAM clock pins | ahead of the flops, about 50 ps at SS and 30 at FF in the plan | 13.1 to 70.9 ps ahead at SS (mean 31.3), 2.5 to 38.7 ps at FF (mean 15.7); the two leads over 60 ps (shadow sets 1 and 3) are not on the worst paths (setup into them +53.6 and +22.9 ps) | make check-clocks on signoff-10 |
   | Slew and capacitance | Liberty's limits | met | signoff-10 |
   | Port buffers | every port | met | signoff-10 |
   | 64-binding all-hit draw | at most 32 cycles | 32 cycles | signoff-10 goals |
   | Hit latency, intake to first update | at most 8 cycles | 7 cycles | signoff-10 goals |
   | Testbench | every run passes on the RTL and both netlists | 15 of 15 bench items on the RTL, 22 of 22 gate-level items | signoff-10 |
   | Mutants | 85% of 30, 70% of 20 in control logic | pass (2 of 2 items) | signoff-10 |
   | Coverage | 90% of lines and branches | pass (3 of 3 items) | signoff-10 |
   | Equivalence | final netlist equals synthesis and RTL | pass (equiv 6 of 6, rtl 6 of 6) | signoff-10 |
   | Control outputs after reset | never unknown | 10 of 10 known over 1,119 cycles | make check-xprop in signoff-10 |
   | Scan shift | every chain shifts | 16 of 16 chains on the final netlist | make check-scan in signoff-10 |
   | SLVT share | at most 32% of cells | 7.9% of 84,601 | make check-vt in signoff-10 |
   | Outline | 1:2 at 53% utilization | core 151.2 x 302.4 um, 52.8% | place-16c |
   | Size | about 50,000 cells | 65,632 synthesized, 11,719 um2 of cells | signoff-10 |
   | Power | reported | 125.2 mW at TT on the workload | signoff-10 |
   | Static IR drop | at most 3% per rail | VDD 2.33%, VSS 2.07% | signoff-10 |
   | Global route | no overflow | 0 overflow on M2 to M7 | signoff-10 |
   | Routing | signals on M1 to M7, no open or short | pass (5 of 5 items) | signoff-10 |
   | DRC, LVS | clean | DRC pass (100 of 496 windows in the run; 294 over eleven draws), LVS pass (connectivity; the kit has no LVS deck) | signoff-10 |
   | Antennas | clean | not applicable: the kit has no antenna rules | signoff-10 |
   | MSHR entries | 16 to 48 | 16 | synth-16 |

Flat timing across a hierarchy does not apply, because the block is one flat
level with no hardened partition. The SDC sets no clock-path slew limit, so
the project has no own clock-slew check; the command's ``clocks`` check holds
the tree to 60 ps at TT, which signoff-6 to signoff-10 met.


2. Known weaknesses at commit 54f4cbe
=====================================


- The dedupe half of the pipeline Murphi model relies on a shadow macro
  holding its read data through a write, as the project's macro model does
  and the RTL needs; the kit's black-box view cannot confirm it. The late
  run of that model holds every value at 0, clears stage 0 only and keeps
  one ROB and rebind_mask entry per lane (specification 18). Cases E4 to E7
  of the model are covered by bench runs that exercise them, not by
  directed cases.
- The hold repairs after the tree and after global route run with
  ``-allow_setup_violations``, since without it they stalled. In run
  signoff-6 the tree stage's 9,796 hold buffers took setup from -26.7 to
  -54.3 ps on the shadow macros' address pins, which global route's repair
  took back; the flag gives no such guarantee. Global route's hold repair
  still held on one SRAM address pin for about 460 passes before it ended,
  and the 2% bound on its buffers was not reached, so the bound is untried.
- The tree stage's port-register branches and SRAM clock buffers are
  judged on placement parasitics, which read the emitter's registers 45 ps
  early in signoff-6 and the SRAM leads up to 65 ps short. The steps after
  global route correct both on global-route parasitics, and hold is
  repaired again after them. The SRAM step moves a buffer by rehooking it
  to another tree net, which reroutes the tree nets it leaves and joins and
  shifts other SRAMs by up to 20 ps: after its two passes two shadow sets
  still lead by 70.9 and 70.4 ps at SS, above the plan's ~50 ps, though
  not on the worst paths. The tree stage itself still targets 30 ps.
- Hold at FF is met by 0.3 ps only, after the threshold swaps. The
  flow's extraction reads the command's ten worst hold endpoints at SS and
  FF within 0.05 ps (runs/signoff-10.rst), but its sessions load SS and FF
  together, so the constraints' at_mean_arrival picks one reference pin for
  the port delays of both corners, where the command times each corner
  alone with that corner's own pin. On signoff-8's database this moved a
  scan input's hold from the command's -0.43 ps to the flow's -5.84 ps; the
  repair and the swaps do not yet time the port paths per corner, and the
  swaps' 2 ps margin does not cover such a shift. A swap is judged by the
  block's worst and total slacks at SS and FF only (TT is not loaded). The stage may put a clock gate of port
  registers in SLVT if that moves them by at most 10 ps, which
  make check-clocks then judges; in signoff-9 it swapped none such. It
  uses no RVT cell, since the flow has no RVT layout, so a hold miss on an
  all-LVT path with no swappable clock cell stays.
- The routed timing ECO round is no longer part of ``make finish``
  (REPAIR_IN_FLOW=1 puts it back); it has not run on a database built with
  the flow's other changes, and on signoff-6's it lost 40 ps of setup
  while repairing hold.
- ``make views`` has run on signoff-9's final database, which equals
  signoff-10's; its Liberty views
  carry no derates, since write_timing_model sets them aside. The hand-off
  SDC counts its port delays from the clock ports, so a top must clock its
  interface registers at the pin's arrival plus the mean insertion
  (integration notes, sections 9.1 and 9.2).
- The bench's configuration change at a draw boundary (run ``order``) sweeps
  the next draw's header from 0 to 90 cycles after the first register write
  in 54 trials, 2 to 6 cycles apart up to 60 cycles. The image load falls
  20 to 22 cycles after the write, so the nearest trials on either side of
  it are 2 cycles apart; the phase of the ring clock is not swept on its
  own. A lowered CREDITS value is not part of these trials, and the credits
  run lowers it with updates out only between its segments.
- Synthesis removes the header's draw_id and rebind_all bits and the
  command's stage bits, which nothing reads; the late change takes its
  masks from the intake's beat registers instead (specification 17.2).
- The four-state check covers one reset scenario (both resets together from
  all-X). The scan-shift check simulates shift only, at zero delay.
- The bump array (43.2 um per rail on the M9 straps) is the project's
  assumption (integration notes, section 7).
- The fitted layer capacitance rests on one database at SS, and its
  estimate puts the clock 24 to 36 ps later than extraction, for a cause
  not found. The 35 ps setup margin is carried at global route only; in the
  tree stage it stalled the repair.
- After the fan-out change, ``u_lookup.lane_in_bank[2]`` and ``[3]`` drive 156
  and 154 loads, and ``lane_line`` bits 67 to 74.
- The routed-database timing ECO round came out 40 ps below its plan on
  setup (run repair-6: planned +6.7 ps, extracted -33.4 ps), because the
  incremental global route strips the wires of unchanged nets beside the
  edits, which the plan still times on their old extraction. Its detailed
  route stopped twice on DRT-1231 on untouched nets before the third
  attempt routed; each stop costs about 20 minutes, and the round starts
  again by itself up to three times. The full reroute along the guides
  (REPAIR_REROUTE=1) has not been run.
- Until commit 88c579d the clock report timed a routed database
  without its extracted wires, so its figures in run signoff-1's log are
  low by a third; runs/signoff-1.rst gives the corrected ones.
- The command's DRC draws 100 of the die's 496 windows a run, and its
  draws overlap about twice as much as uniform draws would. The earlier
  count of 283 windows for signoff-9's three draws compared the cuts byte
  for byte; placed by the centre of their shapes (scripts/drc_windows.py),
  those 300 cuts are 195 distinct windows.
- Macro power and drop are estimates from the stated macro power, since the
  macros' views are typical only.
- The ECO configuration's paths name build/eco/tree, so the ECO targets
  work only with the default build folder; its bench reads the frozen
  tests/cases. Its late run checks cases E1 to E3 and M1 against the
  reference model's late_change option and the rest against the bench's own
  rendering of specification 17.
- The late change's second attempt (runs/eco-9.rst, run eco-9g) placed
  its logic over the kept area, where the band's route guides overfilled
  ten times the frozen database's gcells; its full detailed route did not
  converge (35,189 violations after three passes against 221 for the
  frozen route) and was stopped.
- The third attempt (runs/eco-10.rst) holds a lane of expand while four
  flagged markers of that lane are in flight, so runs of flagged draws of
  one or two bindings slow to four draws in six cycles per lane.
  In run eco-10d, 11 registers of the mask queues, which load on the late
  head_leave, miss setup at global route by up to 41.5 ps; the north-west
  region's guides overfill 227 M2 and 109 M3 gcells where the frozen
  database has none; frozen paths lose up to 5.1 ps on placement
  parasitics (1,863 endpoints more than 2 ps worse) through the BUFx2
  inputs that shield the frozen nets that the ECO reads; the ring_clk
  branch of two flops arrives 45 ps later than its partners, since one
  chain buffer is its least. The ECO database has no sign-off run and no
  views; thames_dhr_eco is not signed off.
- The ECO binds a patched net to a frozen net when their values agree
  under one random 512-bit simulation of both databases; the proof is the
  command's equivalence check of the ECO's final netlist, which has not run
  because no routed ECO database exists. The late Murphi run reads the
  compare register where the RTL reads its own one-hot entry registers,
  and in the one-hot read the slot[5:3] term of the same-entry compare is
  redundant in every reachable state, so a mutant there would survive.
- ``duplicates`` reports repeated port lists (tb/xprop and tb against the
  top), the two SRAM wrappers and models, a clock-root walk in
  scripts/scan_shift_trace.py like the one in scripts/check_floorplan.py,
  the KLayout view set-up in scripts/map_image.py like
  flow/layout_image.py's, the ECO stage's record of cells and nets before
  its edits and its detailed-route set-up (flow/eco.tcl and
  flow/eco_route.tcl) like the routed-database repair's, the clone placement
  of flow/eco.tcl like flow/cts_pre.tcl's, its fan-out trees' buffer
  creation like its clock buffers' and like the gate clones of
  flow/cts_pre.tcl, the port-register branch buffers of flow/cts.tcl like
  its macro clock buffers, the clock-root walk and the nearest tree-net
  search of flow/port_clock.tcl like flow/cts.tcl's, its SRAM clock-pin
  loop like flow/cts_pre.tcl's, two similar blocks in flow/views.tcl, the
  two pin-list loops of scripts/endpoint_slack.tcl, the two loops of
  flow/eco.tcl that move a cell to the mean of its placed neighbours (the
  groups' and place_by_nets, whose peer rules differ), and repeated rule
  shapes in the Murphi pipeline model; they are left as they are.

