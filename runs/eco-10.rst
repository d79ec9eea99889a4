=============================================================
Run record: eco-10, the late change's third attempt
=============================================================

The third attempt builds the late change on the final database of run
signoff-10 with the mask queues of Thames-DHR Specification, section 17.3,
in place of the rebind_mask arrays, a placement sized from the measured
free rows, and a clock branch of its own for each unit's added flops. Each
run was judged at its global route, against the frozen database and the
second attempt's eco-9g (runs/eco-9.rst).

1. Changes
==========

The RTL patch keeps four flagged markers' masks per lane and holds the lane
while four are in flight. The ECO's edit list (scripts/eco_diff.py) now
adds 452 flops, 4 clock gates and 1,991 other cells, 385.3 um2 before any
buffer, against 858 flops, 132 gates and 606.4 um2 before. The lane hold
reaches expand through a second splice: lane_open_held takes over the
readers of the frozen nets that carry lane_open, one per lane
(``_026076_`` and ``_026068_``), found by their simulated value.

flow/eco.tcl places the added logic of dedupe tile by tile. The density
limit is the 90th percentile of the frozen placement's 10 um tile
densities, counted over rows: 0.776 (median 0.605, 229 tiles). Each 5 um
tile of the zones in ECO_ZONES offers its rows times the limit, less its
frozen cells. The valid bits of each stage with their set, clear and read
logic form one group, joined by the cells whose added neighbours mostly
belong to it, and the rest of dedupe's added cells a shared group. The
shared group and then the four arrays take the free tiles nearest the
frozen drivers of the nets that they read, each within one zone, with
ECO_AREA_MARGIN more area than their cells for buffers and repair.

Each unit's added flops hang on a branch of their own. Its root, a BUFx2,
sits at the driver of a frozen tree net three buffers below the port that
drives tree buffers only, and a chain of BUFx12 brings the mean arrival of
the added flops to that of the frozen registers found on either side of
them through the logic between (1,473 for dedupe). The script times the
frozen flops' arrivals before and after the branches.

2. Runs
=======

The table compares the runs at the ECO's global route. Added cells and area
are from ``make eco-instances`` on each global-routed database. Over
capacity counts the gcells whose route guides carry more nets than the
layer has tracks (``scripts/guide_usage.py``), in the band over the kept
area (41.5 to 141.5 um, 184.5 to 204.5 um, 6,125 gcells; frozen 111 on M2,
19 on M3) and in the region that the added logic of dedupe took. Hottest is
the largest share of over-capacity gcells in one 5 um tile of the die (the
frozen database's is 0.44 on M2 and 0.47 on M3). Setup and hold are at
global route, by the ECO's own timer, for the block and for the added
logic's endpoints.

=======  ==================  ======  ======  ========  ===========  =============  =========  ========  =========  ======
Run      Zones               Added   Area    Band M2/  Region M2/   Hottest        Setup      Setup     Hold       Repair
                             cells   um2     M3 over   M3 over      M2/M3          block ps   added ps  added ps   buffers
=======  ==================  ======  ======  ========  ===========  =============  =========  ========  =========  ======
eco-6    kept area           7,211   909     2,737/    n/a          n/a            n/a        -77.3     n/a        n/a
                                             2,355
eco-9g   kept area, strip    5,722   808.2   1,323/    n/a          n/a            -68.8      +1.0      -2.6       1,429
                                             923
eco-10a  band and all three  2,922   440.1   1,492/    1,189/1,304  0.85/0.90      -9.4       +4.4      +11.7      8
         others                              772       (36/30)
eco-10c  channel, east,      3,192   471.9   157/44    1,339/2,223  0.86/1.00      -44.1      -17.1     +6.7       267
         north-west                                    (83/25)
eco-10d  north-west          3,103   456.2   116/21    227/109      0.44/0.47      -41.5      -41.5     +6.6       197
                                                       (0/0)
eco-10e  north-west, queues  n/a     n/a     n/a       n/a          n/a            -122.0     -122.0    +11.0      n/a
         by the band
=======  ==================  ======  ======  ========  ===========  =============  =========  ========  =========  ======

Region counts in brackets are the frozen database's in the same box
(eco-10a: 45 to 105 um, 193.5 to 233 um; eco-10c: 30 to 150 um, 214.5 to
294 um; eco-10d: 15 to 45 um, 235 to 300 um). In eco-10d the hottest tiles
of the die are the frozen database's own, in the south-west corner under
the cache macros, and the hottest tile of its region reads 0.24 and 0.18.
eco-10b, with the arrays split between the channel and the north-west rows,
was stopped in its placement. eco-10d ran with working versions of the ECO
files, and ``make eco-db`` with the files of commit 8282821 rebuilt its
global-routed database to the same cells, nets and wire lengths
(``scripts/db_digest.py``: cells 1cecaf3fc3428205, nets 756724e9564092de,
wire lengths 73ac392a8bc8aa66). eco-10a and eco-10c ran with ECO_AREA_MARGIN
1.3, eco-10d and eco-10e with 2.0. Repair buffers are those that the ECO's
repair added, for setup and hold together. Its hold repair alone added 2 in
eco-10a, 97 in eco-10c and 121 in eco-10d, against about 1,400 in eco-9g.

3. Findings
===========

The band cannot take the added logic. eco-10a placed every group at the
nearest free tiles to the frozen drivers, which are in the band and over
the kept area, at half of eco-9g's area and well under the density limit
(the kept area 39.7% full). Its route guides still overfilled 1,492 M2
and 772 M3 gcells of the band, as many as eco-9g's, with the hottest tile
at (70, 190) um between the tops of two reorder macros. The band carries
the frozen block's own routing to the reorder and shadow macros' pins, so
its congestion follows the nets that the added logic adds there rather
than its cell area.

The channel between the shadow columns cannot take the shared group
either. eco-10c, with the band left out, put the shared group in the
channel and the arrays in the north-west rows, the east rows and the top
of the channel: the band fell to 157 and 44, but every M3 gcell of the
channel's hottest tiles was over capacity.

The north-west rows take it. eco-10d placed every group of dedupe there,
between 20 and 41 um in x and 239 and 297 um in y (runs/eco-10d-layout.png,
added cells in black; runs/eco-10d-guides-m2.png, the share of M2 gcells
over their tracks per 5 um tile, from ``scripts/guide_usage.py`` and
``scripts/map_image.py``). The band kept the
frozen database's counts (116 and 21 against 111 and 19), no tile of the
die became hotter than the frozen database's hottest, and the region's
hottest tile reads 0.24 on M2 and 0.18 on M3. The region was empty in the
frozen database, so any over-capacity gcell there is new: 227 on M2 and
109 on M3 of its 6,042 (3.8% and 1.8%), against a target of twice the
frozen count, which is zero. The added area is 456.2 um2, 3,103 cells, and
the hold repair added 121 buffers.

eco-10d misses setup at global route on 11 added endpoints, all of them
registers of the mask queues: entry_valid, read_pointer and mask_head,
which load on head_leave. head_leave reaches the ECO at about 1,226 ps
after the clock edge in this timer, and the queues sat about 85 um away,
so the worst (entry_valid[2] of lane 0) reads -41.5 ps.

Frozen paths still lose a few picoseconds. Timed like for like on
placement parasitics (OpenROAD's timer, both databases, the flow's layer
values), the block's worst path, a register-file read address, goes from
-26.7 ps on signoff-10's database to -30.9 ps on eco-10d's, and 1,863
frozen endpoints read more than 2 ps worse, the worst by 5.1 ps, against a
target of about 2 ps. None of it comes from the clock. The losses sit on
the paths from the ROB head copies through the head fields and leave
decisions, whose frozen nets each drive one added BUFx2 that shields the
added loads. On a weak frozen driver one such input costs several
picoseconds (7.0 ps behind an INVx1 in eco-10a). Global-route parasitics are no fair comparison here, since unchanged
frozen nets get other global routes: the same timer reads -19.2 ps on the
frozen database and -25.9 ps on eco-10d's there. eco-10e gave the queues' flops a
group by the band, but the logic between them and head_leave, joined to the
shared group by the majority of its neighbours, stayed in the north-west,
and the paths lengthened to -122.0 ps. The next step is either the queues'
logic placed with their flops by the band, or the removal registered in the
RTL so that head_leave reaches only one flop per lane, as it reaches
mask_head.

The clock branches keep the frozen arrivals. In every run of this attempt
no frozen flop moved by more than 1 ps at placement (eco-10d: worst 0.91 ps
at SS and 0.39 ps at FF, 11,685 flops). The dedupe branch came to 379.0 ps
against its partners' 376.7 ps, expand's to 373.3 against 383.5 and the
command crossing's clk flops to 360.2 against 360.4. The ring_clk branch of
two flops reads 217.2 ps against 171.7, since one chain buffer is the
least; ring_clk's period is 5 ns.

The fan-out buffers that shield frozen nets are now the smallest buffer and
keep their size. In eco-10a repair had made one of them a BUFx6f, whose
input slowed a frozen register-file address path by 5.5 ps.
4. The frozen path that eco-9g slowed
=====================================

The frozen register-file read address path that eco-9g slowed was traced
stage by stage on signoff-10's final database and on eco-9g's global-routed
database, by one timer with placement parasitics on both (OpenROAD's, both
corners, the flow's layer values), since global-route parasitics also move
unchanged frozen nets whose global routes differ. The path runs from
reorder[1].u_rob.head_copy[0].value[1] to the raddr_in[1] pin of
reorder[1].u_rob.data_slice[2]'s register file. Its slack at SS went from
-23.3 to -56.7 ps. The stages that differ are listed below, in ps.

=====================================  =======  ======  ======================================
Stage                                  Frozen   eco-9g  Cause
=====================================  =======  ======  ======================================
clkbuf_4_7_0_clk_regs, cell            32.7     42.9    12 added loads on its output net: 8
                                                        ECO clock buffers and the CLK pins of
                                                        the four shadow_valid gates, 36.1 fF
                                                        against 9.1 fF
wire to clkbuf_5_15__f_clk_regs        1.7      9.5     the same net, stretched to the gates
clkbuf_5_15__f_clk_regs, cell          36.5     47.5    input slew 19 to 55 ps, and two more
                                                        ECO clock buffers on its output
clkbuf_leaf_135_clk_regs               34.7     37.0    slew carried down
launch clock at head_copy[0].value[1]  359.8    391.2   sum of the above, +31.4
_063013_ (AO21x2)                      50.2     51.8    an ECO fan-out buffer on its output
=====================================  =======  ======  ======================================

Taking the 18 ECO clock loads off the frozen tree nets again, in memory,
brought the launch clock back to 359.76 ps at SS, the frozen value, and
removed 20.0 ps at FF. Of the 31.4 ps, the four gate pins hung on the
level-4 net gave 17.4 ps and the eight buffers there 9.6 ps. One added
BUFx12 input at the driver of a leaf-level net of the frozen tree delays
its sinks by 1.0 to 1.9 ps at SS. The added clock loads were therefore the
cause, and the third attempt hangs each unit's branch on one BUFx2 at the
driver of a net three buffers below the port (section 1).

5. Detailed route of eco-10d
============================

The global-routed database of eco-10d was routed in full (``make
eco-route``, every signal wire removed, 8 threads) with the machine to
itself. The router's counts at the end of each pass are listed below
beside the frozen route of signoff-10.

====  ========  ==========  ==========  ==========
Pass  eco-10d   Time (min)  signoff-10  Time (min)
====  ========  ==========  ==========  ==========
0     38,044    17.6        34,988      15.5
1     7,730     20.0        6,887       19.2
2     6,850     14.3        6,112       12.6
3     325       7.7         221         6.2
4     44        1.0         15          0.9
5     29        0.6         6           0.1
6     29        0.6         5           0.2
7     0         2.3         5           0.1
8                           0           0.7
end   0         64.3        0           55.6
====  ========  ==========  ==========  ==========

The route ended with no violation after eight passes, 64.3 minutes at a
peak of 33.5 GB, and its antenna check found no pin violation. The first
pass read 1.09 times the frozen route's count, against 1.95 for eco-9g.
This is the first routed database of the late change.

6. Threshold swaps, finishing and the command's run on eco-10d
===============================================================

The routed database went through the frozen flow's threshold-swap stage
and finishing steps (``make eco-finish``) and then ``signoff run
signoff/thames_dhr_eco.toml`` with signoff-10's final database as the
frozen start. The stages' wall times at their pinned thread counts are
listed below.

====================================================  =======  ==========
Stage                                                 Threads  Wall (min)
====================================================  =======  ==========
ECO synthesis (``make eco-synth``)                    4        2.4
edit list and ECO database to global route            4        9.5
(``make eco-db``)
detailed route (``make eco-route``)                   8        69
extraction and threshold swaps (``make eco-vtswap``)  4        10
finishing steps and GDS (``make eco-finish``)         4        5
``signoff run signoff/thames_dhr_eco.toml``           n/a      22
====================================================  =======  ==========

The flow's extraction read -23.8 ps of setup and -53.9 ps of hold at SS
(-55.4 ps at FF) before the swaps, and the 57 swaps to SLVT left setup at
-6.2 ps and hold at -45.8 ps at SS and -52.7 ps at FF. The command's run
ended as listed below.

.. code-block:: text

   FAIL  slack        35 of 42 items passed, 333 s
           fail setup/func/SS: -0.00624 ns (at least 0), reorder[1].u_rob.head_copy[0].value[1]$_SDFFE_PN0P_/QN to u_dedupe.u_rebind.rebind_lane[0].entry_valid[2]$_SDFFE_PN0P_/D; 2 of 28685 endpoints miss, by 0.01213 ns in all
           fail hold/func/FF: -0.052719 ns (at least 0), u_expand.u_mask_write.lane_write[1].mask_count[2]$_SDFF_PN0_/QN to reorder[0].u_rob.bypass_data[244]$_DFF_P_/SI; 23 of 28419 endpoints miss, by 0.2876 ns in all
   SIGNOFF FAIL thames_dhr_eco (not signed off): 18 passed; failed: gatesim, size, equiv, rtl, structure, crossings, frozen, power, ir, parasitics, slack, record; not applicable: antenna, rebuilt, levels

Placement, grid, design, electrical, LVS, corners, macros, DRC, routing,
clocks, constraints, exceptions, SDC, the bench (16 of 16 on the patched
RTL), coverage, mutants and the late goals passed. The other failures have
three causes.

* The final netlist named a net and a cell alike (for example
  eco_clock_clk_config_cdc_chain_1), so yosys could not read it, and the
  rtl, structure, crossings, frozen, power, ir and final gate-level checks
  stopped there. The same names left ten clock nets without parasitics.
  Commit 3d70f65 names the branches' nets apart.
* The run was made in a scratch build folder that held the ECO's databases
  but not its synthesis netlist, so size, equiv and the synthesis
  gate-level run found no file. It was not run again.
* runs/signoff.csv has no row for thames_dhr_eco, since the run was not
  recorded.

The hold misses are scan inputs of frozen flops after added flops: the
stitching puts added flops of dhr_mask_write, beside expand, ahead of
reorder[0]'s bypass_data flops, whose gated clock arrives later, and the
ECO's hold repair at global route saw them met (+6.6 ps). The setup misses
are the queue registers of section 3.

check-floorplan on eco-10d's databases found scan chain 8 cut after 391
flops, at compare_send_all[1]: the send-all splice had moved the hold
buffers of that flop's scan output with its readers. eco-9g's database has
the same cut. Commit 3d70f65 keeps a buffer tree that feeds only scan
inputs on the register, and its rebuild at global route (eco-10f, eco-10d's
settings) chains all 12,133 scan flops, with 771 in chain 8, and writes a
netlist that yosys reads. The other own checks were not run on the ECO's
databases.

7. Open
=======

The third attempt has a routed database with no router violation, but it
is not signed off. Before its sign-off run can pass, the ECO database must
be rebuilt with commit 3d70f65 and routed again, the queues' head_leave
paths must meet setup (their logic placed with their flops by the band, or
the removal registered in the RTL), the added scan inputs of frozen flops
must be held by the repair on extraction, and the own checks must run on
the final ECO database. thames_dhr_eco is not signed off.

