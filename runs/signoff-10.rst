======================
Run record: signoff-10
======================

1. Run
======

One ``make signoff SIGNOFF_ECO=0 RECORD=1`` in a fresh clone of main at
commit 94f1bf3, with build/ linked to a new, empty folder, at the flow's 8
threads. Synthesis to global route ran in that first invocation (tree
23 min, global route 61 min). Its detailed route was ended 26 minutes in,
at 31.6 GB, by the kernel's out-of-memory killer, while other work shared
the machine's 47 GB, and the same command was started again in the same
clone. That second start was stopped two minutes into its route, whose
out-of-memory priority had been raised by mistake, and started a third
time with the priority of the first. Each start redid only the detailed
route and what follows, from the global-routed database of the first
invocation, and no file of the clone changed between them. The second detailed route took 60 min at a peak
of 32.8 GB (34,988 violations after the first pass, 0 at the end).

Every stage was compared with signoff-9 by ``scripts/db_digest.py`` (cells
and places, connections, wire lengths). The files differ only in the
source paths that synthesis records; the databases are the same.

==================  =================  =================  ==================
Stage database      cells and places   connections        wire lengths
==================  =================  =================  ==================
3_place             same               same               no wires
4_cts               same               same               no wires
5_1_grt             same               same               no wires
5_3_fillcell        same               same               same
==================  =================  =================  ==================

The threshold swaps repeated signoff-9's six (five fill-buffer clock gates
and clkbuf_leaf_16_clk_regs in SLVT): setup +15.61 ps at SS and hold
+0.32 ps at FF on the flow's extraction.

2. Result
=========

.. code-block:: text

   SIGNOFF PASS thames_dhr: 28 passed; not applicable: frozen, antenna,
                rebuilt, levels, faults, record
   slack     42 of 42 items; rtl 6 of 6; equiv 6 of 6; gatesim 22 of 22;
   drc 3 of 3 (100 of 496 windows); lvs 7 of 7; routing 5 of 5; ir 2 of 2

The run was made with ``--record``, so its ``record`` check had nothing to
compare. Its 109 figures in report.json were compared with signoff-9's one
by one: all are equal except the RTL simulation time (2.9 s against
2.2 s), which is a run time.

=====================  ================  ================
Figure                 signoff-9         signoff-10
=====================  ================  ================
Setup at SS            +15.6 ps          +15.6 ps
Hold at SS, TT, FF     +21.9, +11.4,     +21.9, +11.4,
                       +0.3 ps           +0.3 ps
Static drop            VDD 2.33%,        VDD 2.33%,
                       VSS 2.07%         VSS 2.07%
Threshold swaps        6 to SLVT         the same 6
Placed cells           84,601            84,601
Power at TT            125.16 mW         125.16 mW
Routing, DRC, LVS      pass              pass
=====================  ================  ================

3. Hold margins
===============

The command's ten worst hold endpoints at each corner, from
timing/func/CORNER/hold.rpt of the run, are listed below with the slack
that the flow's own extraction (``5_repair_before.spef`` of the threshold
swaps, read by ``scripts/endpoint_slack.tcl`` on the final ``5_route.odb``)
gives for the same pin. The flow times SS and FF only, so TT has no flow
figure. The two agree within 0.05 ps at SS and FF on every endpoint listed.

======  =================================================  =========  ========
Corner  Endpoint                                           Command    Flow
======  =================================================  =========  ========
FF      u_miss_tracker.fill_buffer[32] D                   +0.3       +0.32
FF      u_miss_tracker.fill_buffer[244] D                  +0.7       +0.69
FF      u_miss_tracker.fill_buffer[242] D                  +1.4       +1.45
FF      u_miss_tracker.fill_buffer[77] D                   +3.0       +3.01
FF      u_lookup.lane_line[23] D                           +3.1       +3.10
FF      u_ring_node.credits[0] SI                          +7.1       +7.05
FF      u_ring_node.root_signature[88] SI                  +7.4       +7.38
FF      u_ring_node.root_signature[100] SI                 +7.4       +7.42
FF      u_ring_node.root_signature[206] SI                 +7.8       +7.77
FF      u_ring_node.root_signature[23] SI                  +7.8       +7.78
SS      u_miss_tracker.line_store[13].line[7] SI           +21.9      +21.90
SS      u_dedupe.shadow_macro[3].data[80] SI               +22.3      +22.30
SS      reorder[0].u_rob.side_entry[13].fields[7] SI       +23.4      +23.39
SS      reorder[0].u_rob.side_entry[54].fields[9] SI       +24.1      +24.11
SS      u_miss_tracker.pending_entry[410] SI               +24.5      +24.46
SS      u_ring_node.root_signature[23] SI                  +27.1      +27.13
SS      u_ring_node.root_signature[28] SI                  +28.0      +28.04
SS      u_counters.counter_values[29] SI                   +28.3      +28.30
SS      u_ring_node.root_signature[206] SI                 +28.5      +28.45
SS      u_counters.counter_values[108] SI                  +29.0      +29.03
TT      u_dedupe.compare_slice[1].queued_bits1[51] SI      +11.4      n/a
TT      reorder[0].u_rob.side_entry[13].fields[7] SI       +12.4      n/a
TT      u_dedupe.compare_slice[1].queued_bits1[11] SI      +12.5      n/a
TT      reorder[0].u_rob.side_entry[20].fields[7] SI       +13.0      n/a
TT      u_miss_tracker.line_store[13].line[7] SI           +13.1      n/a
TT      u_ring_node.root_signature[23] SI                  +13.9      n/a
TT      u_ring_node.root_signature[206] SI                 +14.2      n/a
TT      u_ring_node.credits[0] SI                          +14.7      n/a
TT      u_ring_node.root_signature[28] SI                  +14.7      n/a
TT      u_ring_node.root_signature[178] SI                 +15.5      n/a
======  =================================================  =========  ========

The swap stage judges TT through SS and FF only. At TT the worst hold is
+11.4 ps, on scan paths that the swaps did not touch, so the FF-only
judgement was not the limit here; it stays a weakness of the stage.

4. Scan-input hold
==================

On signoff-8's database the flow read scan_in[1] into
u_miss_tracker.fill_buffer[229] SI at -5.84 ps of hold at FF where the
command read -0.43 ps, though both give the scan inputs a func-mode budget
of 530 ps. Both take the port delays from the constraints' own
``at_mean_arrival``, which picks the register clock pin nearest the mean
arrival at every corner loaded in the session. The command times each
corner in a session of its own, so at FF it counts the delay from the pin
nearest the FF mean (reorder[0].u_rob.side_entry[40].fields[6] on this
database); the flow's swap and repair sessions load SS and FF together and
pick one pin for both (u_expand.lane_register[0].fields[1]). On signoff-10
the two pins arrive at 197.8 and 198.5 ps at FF by the flow's extraction,
0.7 ps apart, so the scan-input paths agree; on signoff-8 the choice moved
the delay's start by about 5.4 ps. The command is the sign-off, so the
hold repair and the swap stage should follow its per-corner reference:
they should time the port paths of each corner with that corner's own
pin. They do not yet, and the 2 ps hold margin of the swaps does not cover
a 5 ps shift.

5. SRAM paths
=============

The clock report (``scripts/clock_report.tcl``, now with the hold out of
each SRAM) on the final database gives the figures below for the shadow
sets, in ps, with the extracted wires. Lead is how far the macro's clock
pin is ahead of the mean flop arrival.

==================  ======  ========  =========  ========  =========  ============
Set, corner         Lead    Setup in  Setup out  Hold in   Hold out   Worst setup
==================  ======  ========  =========  ========  =========  ============
0, SS               50.4    28.3      67.2       72.1      353.1      addr_in[2]
1, SS               70.9    53.6      78.7       113.4     348.0      addr_in[5]
2, SS               27.0    46.5      66.3       70.3      372.2      addr_in[3]
3, SS               70.4    22.9      162.5      109.1     336.3      addr_in[5]
0, FF               27.6    427.0     405.1      9.0       290.9      addr_in[4]
1, FF               38.7    441.6     425.1      35.8      293.9      addr_in[5]
2, FF               8.7     441.0     390.1      3.3       305.2      addr_in[3]
3, FF               38.1    429.0     447.0      33.1      289.4      addr_in[5]
==================  ======  ========  =========  ========  =========  ============

Shadow sets 1 and 3 lead by 70.9 and 70.4 ps at SS, about 20 ps more than
the plan's ~50 ps, and the extra lead costs their address paths setup; both
keep +53.6 and +22.9 ps at SS, and their hold in is the largest of the four
(113.4 and 109.1 ps at SS, 35.8 and 33.1 ps at FF), since a macro clocked
early holds its inputs with margin. Set 2, with the smallest lead, has the
least hold in at FF (+3.3 ps). The other 16 macros lead by 13.1 to 46.7 ps
at SS and 2.5 to 22.2 ps at FF, with setup in of at least +15.6 ps
(reorder[0].u_rob.data_slice[1] raddr_in[1], the block's worst path) and
hold in of at least +4.8 ps at FF; their setup out is at least +82.0 ps at
SS, and hold out at least +104.4 ps at SS and +136.2 ps at FF.

6. Own checks
=============

The own checks ran in the same ``make signoff`` after the command.

=====================  ======  ==============================================
Check                  Result  Figure
=====================  ======  ==============================================
check-scan             pass    16 of 16 chains shift (760 to 762 flops on clk,
                               507 and 508 on ring_clk)
check-xprop            pass    10 control outputs known over 1,119 cycles
check-vt               pass    SLVT 7.9% of 84,601 cells
check-floorplan        pass    0 failures
check-clocks, SS       pass    port registers -33.4 to +23.6 ps
check-clocks, FF       pass    port registers -22.4 to +15.7 ps
=====================  ======  ==============================================

The run renewed runs/signoff.csv with ``--record``; its 20 figures equal
signoff-9's, so the file did not change.

7. DRC windows
==============

The command's drc check draws 100 of the die's 496 windows a run. It was
run again on the final database with ``--only drc`` and further seeds, each
with its own --out, beside other work. ``scripts/drc_windows.py`` places
each window cut by the median centre of its layers' shapes and counts the
distinct windows. Every draw passed, with no violation outside the 19 rules
that stock blocks break too.

The table gives each draw in the order run, the distinct windows covered
by it and the draws before it, and its markers in the stock rules.

==========================  ==================  ====================
Draw                        Windows so far      Stock-rule markers
==========================  ==================  ====================
run (seed of the command)   100                 78,523
seed 4                      161                 77,562
seed 5                      197                 76,930
seed 6                      228                 77,124
seed 7                      250                 77,820
seed 8                      264                 78,197
seed 9                      275                 79,234
seed 10                     277                 78,590
seed 11                     284                 81,951
seed 12                     288                 78,685
seed 13                     294                 77,632
==========================  ==================  ====================

The draws never include a window that lies over a macro, since the macros
are black boxes with no layout there, and they return to the same windows
about twice as often as uniform draws would. The eleven draws
cover 294 of the 496 windows (59.3%), the last four adding 4 to 11 each.
66 windows lie wholly over macros and 96 more are over half covered by
them. The 90% asked for is therefore out of reach of further seeds, and
202 windows of the final database, most of them over or beside the macros,
have not been checked by the deck.

Draws of signoff-9's GDS are not counted here: its cells, wires and
connections equal signoff-10's, but the files differ in their bytes.
