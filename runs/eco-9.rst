==========================================================
Run record: eco-9, the late change on signoff-9's database
==========================================================

1. Attempt
==========

This is the second attempt at a routable late change, after eco-6
(runs/eco-route.rst). eco-6 took each changed register's whole fan-in cone
from a fresh synthesis of the patched RTL, packed 6,341 added cells into
the 100 x 20 um region over the kept area and did not route. The ECO stage
was rebuilt on three points, and each run below started from signoff-9's
final database (``6_final.odb`` of /var/cache build run9) at 4 threads, with
``make eco-db`` up to the ECO's global route.

Binding by value. ``scripts/net_signatures.py`` simulates the frozen
database and the patched synthesis from one random assignment of 512 bits
to every register, clock gate, port and macro output, which keep their
names in both, and ``scripts/eco_diff.py`` takes a patched net as the
frozen net of equal value instead of rebuilding its cone. A frozen register
counts as changed only when its next state differs in value. The final
netlist's equivalence check proves the matches. On eco-6's patch alone this
cut the cone from 3,738 to 3,250 cells (695.6 to 648.5 um2 before
buffering), so eco-6's copies of frozen logic were a smaller part of its
909 um2 than the earlier record assumed; most of the rest was fan-out and
hold buffering.

Own modules. The patch now puts the change in dhr_rebind and
dhr_mask_write, which synthesis keeps whole (SYNTH_KEEP_MODULES), and ties
their inputs to plain frozen signals (specification section 17.2). The
frozen compare register is left as it was. Its readers are spliced onto
the module's send_all (``ECO_SPLICES``), so the ECO rewires three frozen
gates and removes none, where eco-6 removed two and changed the D input of
compare_send_all.

Placement. The kept area's blockage, which held the added cells to 20% of
the area kept for them, is lifted for the ECO's placement and put back
afterwards. The band between the register files and the shadow macros
that holds the kept area is already about 40% full of frozen cells, and
its decaps are removed with the fillers. The rebind mask arrays and the
logic that reads mostly from them go to the free rows east of the shadow
macros (142.3 to 152.3 um, 214.5 to 304.6 um), placed on a grid in name
order, since the global placer counts that narrow strip as over 100% full.
The rest of the dedupe side goes to the kept area grown 10 um south, by the
global placer or, with ``ECO_KEPT_GRID``, on a grid like the strip.

2. Runs
=======

eco-9g ran with the ECO files (patch, scripts and flow) of commit bd9bfff;
the earlier runs with working versions on the way to it. The table
compares the runs at the ECO's global route. Gcells over are the
gcells of the region over the kept area (41.5 to 141.5 um, 184.5 to 204.5
um, 6,125 gcells) whose route guides carry more nets than the layer has
tracks across them (``scripts/guide_usage.py``); the frozen database has
111 on M2 and 19 on M3 there. Setup is the worst at SS on global-route
parasitics, for the block and for the added logic's own endpoints.

=========  ===============================  ======  ========  ======  =====  =====  ========  =========
Run        Change                           Added   Area um2  Kept %  M2     M3     Setup     Added
                                            cells                     over   over   block ps  logic ps
=========  ===============================  ======  ========  ======  =====  =====  ========  =========
eco-6      cones of a fresh synthesis       7,211   909       51.6    2,737  2,355  n/a       -77.3
eco-9a     eco-6's patch, binding by value  4,865   721.0     31.5    n/a    n/a    -731.3    -731.3
           and the strip, placed only
eco-9b     own modules, read in the pair-   5,962   817.9     21.7    1,566  1,182  -613.8    -613.8
           selection cycle
eco-9c     eco-9b, blockage lifted          5,707   799.6     32.0    1,150  745    -635.8    -635.8
eco-9d     eco-9c at density 0.45           5,750   801.2     30.3    1,153  773    -640.4    -640.4
eco-9e     read in the compare cycle from   5,734   777.4     30.8    1,161  866    -187.9    -111.0
           the compare register, spliced
eco-9f     own one-hot entry registers,     5,455   788.8     32.0    1,262  902    -86.0     -23.9
           earliest frozen net of a value,
           buffers at the frozen drivers
eco-9g     eco-9f, added clock buffers at   5,722   808.2     31.8    1,323  923    -68.8     +1.0
           the frozen tap drivers
=========  ===============================  ======  ========  ======  =====  =====  ========  =========

eco-9a was stopped in its repair, which could not move its worst path; its
figures are those of its placement. Kept % is the share of the 1,000 um2
kept area filled with cells. Hold at global route is -2.6 ps on one added
endpoint in eco-9g and met in eco-9f. The same timer on the frozen
database without the ECO (placement parasitics, signoff-9's 6_final)
reads -26.7 ps on the block's worst path, a register-file read address,
where signoff-9's extraction reads +15.6 ps.

3. Findings
===========

The pair-selection cycle cannot carry the read. In eco-9b the worst path
ran from next_lane through the ROB head fields to older_row[1], a frozen
net that drives the shadow macros' read address, and then through the
256:1 read to compare_send_all: 1,626 ps of arrival at the frozen driver
before any added cell. The repair cannot touch the frozen cells on it, so
it stayed at about -610 ps whatever the placement. The read therefore moved
to the compare cycle (eco-9e), where its index is in registers.

Reading from the frozen compare register is not enough. In eco-9e the worst
path starts at compare_slot[7], whose output already carries three frozen
hold buffers and then a long wire to the read; the read then passes
through the splice into pair_changed and 390 ps of frozen credit logic to
u_emitter.credits[5] (-381 ps placed, -188 ps at global route). The
module therefore keeps its own one-hot copies of the pair's entries, loaded
with the compare register from older_stage and older_slot, whose frozen
D-input paths have 228 to 600 ps of setup slack at SS (flow extraction of
signoff-9).

The added logic packs the east end of the band. The global placer pulls
the valid bits and their read towards the strip and the compare register,
so the over-capacity gcells sit in a 30 x 20 um patch there; lowering the
density target from 0.55 to 0.45 did not move them (eco-9d).

Frozen nets of one value are not equally early. eco-9e/9f first took the
first of several frozen nets with a value by name, which for the entry
registers' slot input was a copy 40 cells deep behind the ROB head read
(-293 ps placed). Taking the net with the fewest cells behind it put those
paths at -22 ps placed and met them after repair.

Added loads slow frozen paths. With two or fewer added loads a frozen net
drove them directly over a long wire, and an added clock buffer hung on a
frozen tree net sat among its flops: the register-file read path of
reorder[1].u_rob.data_slice[2] lost about 50 ps (launch clock 47 ps later
at head_copy[0]). Every frozen net now drives its added loads through a
buffer placed at its driver, and an added clock buffer on a frozen tree
net sits at that net's driver. This took the block's worst path at the
repair from -76.5 to -56.7 ps and hold from -36.8 to -16.0 ps (eco-9f to
eco-9g), still about 40 ps short of the same timer on the frozen database.

4. Congestion
=============

The guide map of eco-9g (runs/eco-9g-guides-m2.png, share of M2 gcells
over their tracks per 5 um tile, from ``scripts/guide_usage.py`` and
``scripts/map_image.py``) puts the over-capacity gcells in a 30 x 20 um
patch at the centre of the band, where the global placer packs the valid
bits, their clear logic and the read (runs/eco-9g-layout.png, added cells
in black). The mask arrays in the strip east of the shadow macros add 51
and 23 over-capacity gcells there. The band's count halved from eco-6 but
stays about ten times the frozen database's on M2 and fifty times on M3,
against the target of at most twice.

5. Detailed route
=================

A full detailed route of eco-9g (``make eco-route``, every signal wire
removed, 8 threads) was started to see its first pass. It reached 18,036
violations at 30% of the pass, against 7,550 for the frozen full route and
35,029 for eco-6's full route at that point (runs/eco-route.rst), and was
then ended by the kernel's out-of-memory killer at 22.7 GB while the
frozen block's sign-off run shared the machine; it ran with the lowest
priority on purpose. The pass was not finished, so its final count is not
known.

A grid variant (eco-9h, ``ECO_KEPT_GRID=1``) spreads the valid bits over the
whole band instead. After its repair it read -52.3 ps on the block and
-22.8 ps on four added endpoints, hold +10.0 ps on the added logic; its
global route had not finished when this record was written, so its
congestion is not known. Its first two starts failed: with both regions
placed by the script, the 121 cells of no region stayed unplaced, and the
global placer then diverged on those cells alone, so they are now placed
by their nets when it does.

6. Full route of eco-9g (run eco-9g-route-2)
=============================================

The global-routed database of eco-9g was routed again in full (``make
eco-route``, every signal wire removed, 8 threads) with the machine to
itself, from the build folder of the first start. eco-9h was not routed,
since its global route had never finished. The router's counts at the end
of each pass are listed below beside the frozen route of signoff-10, whose
first pass read 34,988 (35,257 in signoff-9's).

====  ==============  ==========  ============  ==========
Pass  eco-9g          Time (min)  signoff-10    Time (min)
====  ==============  ==========  ============  ==========
0     68,072          19.8        34,988        15.5
1     35,020          21.9        6,887         19.2
2     35,189          15.8        6,112         12.6
3     33,415 at half  over 21     221           6.2
end   stopped         83 in all   0 after 8     55.6 in all
====  ==============  ==========  ============  ==========

The route held 33 to 35 GB. The first pass ended at 1.9 times the frozen
count, and passes 1 to 3 left about 34,000 violations where the frozen route
had fallen to a few hundred, so the route was stopped by hand halfway
through pass 3, 83 minutes after its start. It did not converge. The
over-full band over the kept area (section 4) is the likely cause, but the
places of the remaining violations were not read, since the router writes
its report only at its end. This is the second attempt's result, and no
routed database of it exists.

7. Open
=======

The second attempt has not reached a routed database. The added logic now
meets setup at global route, but the band over the kept area exceeds the
congestion target and the added clock and data loads cost a frozen path
about 40 ps. The next steps are a grid placement of the valid bits over the
whole band (``ECO_KEPT_GRID``) and a placement of the added clock taps that
leaves the frozen tree's arrivals as they were, each judged at global route
before a detailed route.
