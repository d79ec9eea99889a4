============================
Thames-DHR Integration Notes
============================

1. Block
========

Thames-DHR sits between the command front end, L2, the copy engine and the
shader front end's resource table, and is reached by software over the register
ring. It is one flat ASAP7 level, ``thames_dhr``. The die is
153.36 x 306.72 µm (1:2) around a core of 151.2 x 302.4 µm, and both were
fixed at RTL freeze. Signals route on M1 to M7, and M8 and M9 carry the supply
grid. Ports, timing and registers are specified in Thames-DHR Interface, and
the function in Thames-DHR Specification.

2. Clocks and resets
====================

The clocks and resets that the chip provides are listed below.

==========  =================  ==============================================
Pin         Source             Requirement
==========  =================  ==============================================
clk         core clock         1176 ps in func mode, 10 ns in shift mode
ring_clk    ring clock         5 ns in func mode, 10 ns in shift mode,
                               asynchronous to clk
rst_n       core reset         active low, at least 4 clk cycles
ring_rst_n  ring reset         active low, at least 4 ring_clk cycles
==========  =================  ==============================================

Either reset may be asserted alone at any time, and the two need no order.

The core reset ``rst_n`` is shared with the L2 read port and the copy engine.
L2 drops all reads outstanding at the reset and returns no beat for it after
the release, so no AXI read survives a core reset. The copy engine restarts its
notifications after the release, and a heap write cut by the reset is not
reported again.

The resource table is cleared by ``rst_n``. The block clears its shadow sets to
zero after the core reset and suppresses any binding equal to the shadow, so
the table must hold zero in all stages and slots when the block leaves reset.

A ring reset returns the configuration to its defaults, which the core then
applies at the next draw boundary. Software writes the configuration again
after each ring reset.

3. Resource-table link
======================

Updates leave two per cycle with no ready, and each uses one credit. When both
are valid in one cycle, update 0 is the older, and the table applies it before
update 1. The table returns one credit per bit of ``update_credit`` when it has
taken the update, and not more than it holds.

The credit loop is three cycles at its shortest. This assumes that the table
samples an update one cycle after it is sent and drives the credit from that
edge, with 765 ps of external delay each way. Two updates per cycle over three
cycles need 6 credits. The default of 16 credits therefore sustains full rate
when the table takes up to five clk cycles (5.9 ns) longer than that to return
a credit. A slower table needs a larger CREDITS value, up to 63, and CREDITS
must not exceed the number of updates that the table can hold.

4. L2 and copy engine
=====================

The L2 port uses only the AR and R channels of AXI4, with single-beat reads of
32 bytes and up to 16 reads outstanding, one per ``arid``. Responses may
return in any order, and ``l2_rresp`` of SLVERR or DECERR is reported as an
error. The block takes at most one read beat every two cycles.

The copy engine reports each heap write with a start and an end notification.
It sends the end only when the write is complete in L2 for all reads that L2
accepts after the end transfers. Each of the eight ids has at most one write
open.

5. Pins
=======

Pins are placed by interface in fixed ranges of fixed edges, on M4 at the
west and east edges and on M5 at the south edge. West and east are the long
edges. The ranges of the placed pins are listed below, in µm from the die's
lower-left corner.

========================  ======  ==================  ====
Interface                 Edge    Range               Pins
========================  ======  ==================  ====
scan                      west    y 115.2 to 133.4    34
draw intake               west    y 135.4 to 152.3    130
core clock and reset      west    y 153.4 to 156.3    2
register ring             west    y 163.4 to 198.5    68
L2 read                   south   x 39.4 to 109.2     328
heap-write notifications  south   x 131.3 to 137.6    66
resource-table updates    east    y 133.0 to 203.8    532
========================  ======  ==================  ====

The update port leaves 411 ps inside the block, so the block is placed with
its east edge toward the resource table.

6. Scan
=======

The block has full scan with 16 chains, stitched by placement. The scan ports
are listed below.

==============  ===  ========================================================
Port            Dir  Use
==============  ===  ========================================================
test_mode       in   1 in shift mode, holds the internal resets inactive
scan_en         in   1 in shift mode, shift enable and clock-gate test enable
scan_in[13:0]   in   chains on clk
scan_in[15:14]  in   chains on ring_clk
scan_out[15:0]  out  chain outputs, gated by scan_en, 0 in func mode
==============  ===  ========================================================

The two modes are listed below. Both clocks run at 100 MHz in shift mode, and
ports have 4 ns of external delay.

======  =========  =======  ==================================================
Mode    test_mode  scan_en  Use
======  =========  =======  ==================================================
func    0          0        normal operation
shift   1          1        chains shift, clock gates forced on
======  =========  =======  ==================================================

The two flops of each reset synchronizer are not scanned.

7. Power
========

The supply grid uses the M1 and M2 rails, straps on M5 and M6, and M8 and M9
on top. Static IR drop is at most 3% per rail, analyzed at the typical corner
with the SRAM power of 2.0 mW per 64x256, 0.8 mW per 64x64 and 0.4 mW per
64x28 macro. The block is fed at bump sites on M9, at the sources named in the
sign-off configuration. The 3% is measured from those sources, so any drop in
the package and chip grid above them adds to it and is budgeted by the chip.

The M9 straps of each rail repeat every 21.6 um, and the block expects one
bump array per rail at twice that pitch in both directions, with the VSS
array offset from the VDD array by 18.4 um in x and 21.6 um in y. The bump
grid is summarized in the following table.

======  ===========  ===========  =====  ====================================
Rail    First bump   Pitch        Bumps  Pad
======  ===========  ===========  =====  ====================================
VDD     8.28, 21.6   43.2 x 43.2  28     16 um square, on a VDD M9 strap
VSS     26.68, 43.2  43.2 x 43.2  18     16 um square, on a VSS M9 strap
======  ===========  ===========  =====  ====================================

Coordinates are in um from the die's lower-left corner. The chip's bump map
must place a bump of the right rail within 8 um of each site, or the IR-drop
figure of the block no longer holds.

8. Software
===========

Software reaches the block at ring node 0x0D. The usual sequence is listed
below.

1. After the ring reset, write CONTROL, HEAP_BASE_LO, HEAP_BASE_HI, CREDITS and
   the ROOT_SIG entries.
2. Read STATUS until config_busy is 0 and core_ready is 1. Draws issued after
   that use the new image.
3. Before each COMMAND write, read STATUS until command_busy is 0. A command
   written while it is 1 is ignored, and so is any code other than 1, 2
   and 3.
4. To read the counters, write SNAPSHOT, read STATUS until snapshot_busy is 0,
   then read the COUNTER registers.

9. Hand-off
===========

9.1 Views
---------

The block is handed over as the views below, which ``make views`` writes
from the final database into build/views/thames_dhr. SS is 0.63 V and 100 C,
TT is 0.7 V and 25 C, and FF is 0.77 V and 0 C.

================  =================================  ==========  ==============
View              File                               Corner      Parasitics
================  =================================  ==========  ==============
GDS               thames_dhr.gds                     none        none
LEF abstract      thames_dhr.lef                     none        none
netlist           thames_dhr.v                       none        none
SPEF              thames_dhr_ss.spef,                SS, TT, FF  one extraction
                  thames_dhr_tt.spef,
                  thames_dhr_ff.spef
Liberty           thames_dhr_ss.lib                  SS          extracted
Liberty           thames_dhr_tt.lib                  TT          extracted
Liberty           thames_dhr_ff.lib                  FF          extracted
SDC, hand-off     thames_dhr_func.sdc,               none        none
                  thames_dhr_shift.sdc
SDC, own netlist  thames_dhr_func_netlist_spef.sdc,  SS and FF   extracted
                  thames_dhr_shift_netlist_spef.sdc
================  =================================  ==========  ==============

The final database is laid out from the RTL before the configuration-apply
fix of Thames-DHR Specification, section 12.3, and takes the fix as an ECO
on its routed database (two gate inputs moved to another net and one gate
removed). The sign-off configuration checks its netlist for equivalence
with a synthesis of the fixed RTL. The frozen figures of section 9 are
those of runs signoff-13 and signoff-14, which share this frozen final
database; the views were written in run signoff-13.

The GDS is the final database's stream, in which the 20 SRAM macros are
empty cells that the chip's stream must fill with the macros' own layout.
The LEF abstract carries every one of the 1,160 ports and obstructs the
layers that the block occupies. The netlist leaves out fill, tap and other
cells without function. The kit has one set of extraction rules, so the three
SPEF files hold the same extraction under the names of their corners.

Each Liberty view is a timing model of the whole block in func mode. It is
written in an OpenROAD session with only its own corner loaded, because a
session with several corners gives every view the slow clock-to-output. The
model is timed from a copy of the func SDC without ``set_driving_cell``,
because the model writer would otherwise count the clock port's driver into
every arc. The writer also sets the port delays, the port loads and every
derate aside, so the arcs carry neither OCV nor the 10% derate of the SRAM
macros. In func mode ``test_mode`` and ``scan_en`` are held at 0, so the scan
ports have pins but no arcs. Shift mode is timed from the netlist, the SPEF
and thames_dhr_shift.sdc.

The hand-off SDC of each mode holds the block's own constraints: the clocks
clk and ring_clk on their ports, the port budgets of Thames-DHR Interface,
section 2, the driving cell and load of every port, the derates, the mode's
case analysis and the exceptions of the clock crossings and reset pins. It is
the mode file read on the final database while the clocks are still ideal,
and written out flat, so every port delay counts from the edge at the
block's own clock port and names no internal pin. A top budgets its paths to
the block's ports against these delays. Thames-DHR Interface counts them from
the mean clock arrival at the block's registers, so the top's registers on
these interfaces must be clocked at the pin's arrival plus the mean insertion
of section 9.2. The exceptions name the block's registers and apply only
where the block's netlist is timed.

The two files whose names end in ``_netlist_spef.sdc`` hold the same
constraints with every port delay set against the register clock pin nearest
the mean arrival at SS and FF, as the sign-off command times the block. They
serve timing of the block's own netlist with its SPEF only, because no top
has that pin.

The target is controlled by the variables below.

=================  ============================  ==============================
Variable           Default                       Use
=================  ============================  ==============================
VIEWS_RESULTS      build/thames_dhr/results/     folder of the database
                   asap7/thames_dhr/base
VIEWS_SOURCE       6_final                       database stem
VIEWS_OUT          build/views/thames_dhr        output folder
VIEWS_CONSTRAINTS  constraints                   folder of the mode SDC files
VIEWS_THREADS      4                             threads of each session
=================  ============================  ==============================

``make views-eco`` writes the same views of the late change's database into
build/views/thames_dhr_eco, with the late change's constraints. A stem of an
earlier database (4_cts or 5_1_grt) gives early views without GDS and SPEF,
whose Liberty rests on the flow's parasitics estimate.

The read-back is the last step of ``make views``, and ``make views-check``
runs it alone on the views in VIEWS_OUT, without the database. It times each
mode at SS, TT and FF from the views only: the netlist linked against the
kit's LEF, the corner's SPEF and the mode's hand-off SDC. At each corner every
port delay of the hand-off SDC is first set against the register nearest the
mean clock arrival, as Thames-DHR Interface counts it. A mode fails when a
view is missing or empty, when clk or ring_clk is missing or not on its own
port, when the hand-off SDC names a reference pin, when ``check_setup`` lists
an unconstrained endpoint or a port without a delay other than the two reset
pins, or when no path is timed. The slack is printed, and the sign-off
command judges it. The read-back then checks that the LEF abstract and each
Liberty view carry every port, with clock-to-output, setup and hold arcs on
both clocks. The latest clock-to-output on clk must fall from SS to TT to FF,
which a view written with several corners loaded would not show. Every step
runs before the target fails, so each mode's figures are printed.

The kit's clock gates have a falling CLK to GCLK arc with the condition
ENA+(!ENA*SE) beside an unconditional arc. With ``scan_en`` held at 1 that
condition is true, and OpenSTA then disables the unconditional arc, so no
rising edge would pass a clock gate in shift mode. On the views of run
signoff-9, shift mode read with the kit's Liberty as installed left 15,307
endpoints unconstrained at SS. Every session that times a mode therefore
reads a copy of the sequential libraries without that condition, made under
VIEWS_OUT/work at run time, and a top that times shift mode in OpenSTA needs
the same. Early views have no SPEF and are timed without parasitics.

The read-back of the frozen final database of run signoff-13 gave the
figures below. Setup and hold are the worst slack of the mode, and the
mean clock arrival is the reference of the port delays.

=====  ======  ==========  ========  ========  =============
Mode   Corner  Setup       Hold      clk mean  ring_clk mean
=====  ======  ==========  ========  ========  =============
func   SS      +15.4 ps    +21.9 ps  331.5 ps  150.0 ps
func   TT      +160.2 ps   +11.4 ps  246.0 ps  108.6 ps
func   FF      +204.3 ps   +0.3 ps   199.0 ps  86.2 ps
shift  SS      +5469.5 ps  +21.9 ps  331.5 ps  150.0 ps
shift  TT      +5593.3 ps  +11.4 ps  246.0 ps  108.6 ps
shift  FF      +5652.6 ps  +0.3 ps   199.0 ps  86.2 ps
=====  ======  ==========  ========  ========  =============

Both modes are fully constrained at every corner, with no negative slack.
Every hold figure and the setup at SS equal the sign-off command's slack of
that run to 0.1 ps. At TT and FF the command's worst setup, 170.9 and
211.4 ps, starts at the input port update_credit[0], and the read-back,
which sets the port delays against the register nearest the mean arrival
of each corner, reads 10.7 and 7.1 ps less.

9.2 Clock and port timing
-------------------------

The block's registers are clocked through its own tree, so the top must
treat the ``clk`` pin as a sink whose registers are clocked later by the
insertion delay below. The external delays of Thames-DHR Interface, section
2, count from the mean register arrival, so the top's registers on these
interfaces must be clocked at the pin's arrival plus the mean insertion. The
block's port registers stay within 58.8 ps of that mean. The figures of the
clock report (``make check-clocks``) are listed below.

==================================  =====================  ====================
Figure (clk, func mode)             SS                     FF
==================================  =====================  ====================
insertion at the flops, mean        331.5 ps               199.0 ps
insertion at the flops, range       290.1 to 406.5 ps      171.3 to 256.2 ps
port registers from the mean        -33.1 to +23.4 ps      -21.9 to +15.5 ps
SRAM clock pins ahead of the mean   12.7 to 70.8 ps        2.2 to 38.6 ps
==================================  =====================  ====================

These figures were measured on the frozen final database of run
signoff-13, and run signoff-14's check-clocks read the same; its port
registers all lie within the 58.8 ps. Two
shadow-set SRAMs lead the mean by 70.8 and 70.3 ps at SS, more than the
plan's ~50 ps; the paths into them keep +53.4 and +22.7 ps of setup.

The Liberty views carry the same timing as arcs of the block's pins. The
read-back step of ``make views`` prints, for each corner, the earliest and
latest clock arrival at the block's registers and SRAM clock pins, the
clock-to-output at the 4 fF load of the SDC, and the largest setup and hold
over the inputs of each clock. Those of the frozen views of run
signoff-13 are listed below (clk).

=======  =================  ==================  ==================  ===============
Corner   Clock arrival      Clock to output     Setup               Hold
=======  =================  ==================  ==================  ===============
SS       219.7 to 401.3 ps  393.6 to 648.1 ps   -265.2 to 110.6 ps  27.2 to 228.4 ps
TT       172.9 to 312.9 ps  292.1 to 486.3 ps   -202.9 to 86.1 ps   41.1 to 176.2 ps
FF       145.5 to 262.5 ps  233.1 to 391.5 ps   -168.8 to 80.5 ps   48.2 to 145.2 ps
=======  =================  ==================  ==================  ===============

The Liberty views leave the derates out, while the clock report applies the
SDC's 5% OCV, so the two sets of figures are not equal. Early views from the tree database
(VIEWS_SOURCE=4_cts) rest on the flow's parasitics estimate, whose clock
latency differs from the routed block's, so the top's tree must be balanced
again on the final views.

9.3 Supply
----------

The block is fed from the bump array of section 7, one array per rail at a
pitch of 43.2 µm on the M9 straps, and the static drop is measured from the
bump sites. The drop at the worst instance is listed below. The macro powers
are the specification's figures, not values of the macros' views, so every
drop figure is an estimate.

==================================  ===========================  ==============
Database                            VDD                          VSS
==================================  ===========================  ==============
signoff-14, frozen                  2.33% (16.3 mV)              2.07% (14.5 mV)
signoff-14, late change             2.33% (16.3 mV)              2.07% (14.5 mV)
==================================  ===========================  ==============

The limit is 3% per rail. The worst drop of the frozen level sits at the
cache tag macros of ways 0 and 1 in the south-west (VDD at way 0's tag
macro, VSS at way 1's). Earlier grids and databases are compared in the
run records of signoff-1, signoff-6 and signoff-9 and in runs/ir-drop.rst.

9.4 Late change
---------------

The late change (shadow-set invalidation, Thames-DHR Specification, section
17) is an ECO on the frozen database. Outline, pins and macro placement stay
as they are, so the LEF abstract keeps every pin in place, while the
Liberty, netlist, SPEF and GDS views change. The registers that the ECO adds
are listed below.

==================================  =====  ========  ========================
Register                            Flops  Clock     Placed
==================================  =====  ========  ========================
shadow_valid                        256    clk       north-west rows
mask queues, two lanes of four      96     clk       north-west rows
mask_head, two lanes                12     clk       north-west rows
update_older/younger_clear          8      clk       north-west rows
older/younger stage, high and low   40     clk       north-west rows
selects
leave_pending and match_pending     4      clk       north-west rows
mask_write_valid, mask_write_index  22     clk       beside expand
and mask_write_bits, two lanes
pending_clear                       4      clk       beside expand
mask_count and mask_full, two       8      clk       beside expand
lanes
cmd_stage                           2      clk       dhr_config_cdc
command_held[5:4]                   2      ring_clk  dhr_config_cdc
total                               454
==================================  =====  ========  ========================

The ECO also adds four dhr_clock_gate cells, one per stage of shadow_valid,
and the logic that reads, sets and clears the bits. All new flops are scan
flops, placed at the tails of the chains of their own clock, so the block
keeps 16 chains. A lane of expand is held while four flagged draws' markers
of that lane are in flight (specification, section 17.3), which slows only
runs of flagged draws of two bindings. Each unit's added flops hang
on a clock branch of their own, rooted on a BUFx2 at the driver of a net
three buffers below the clock port.

The ECO database of run signoff-14 (runs/signoff-14.rst) is built on the
frozen final database of section 9.1. It adds 3,352 cells (483.0 um2),
removes 180 frozen gates that drove only the old inputs of changed
registers, resizes 15 cells and rewires 88; 21 of the added cells are hold
buffers, 20 from the first hold round and one from the second.
The added logic of dedupe sits in the free rows west of the west shadow
column. The following table gives the added instances by unit (``make
eco-instances``).

==================  =========
Unit                Instances
==================  =========
clock               46
fan-out buffers     452
hold                21
repair              85
scan                16
u_config_cdc        17
u_dedupe            2,313
u_expand            272
u_intake            130
total               3,352
==================  =========

``make views-eco`` wrote the views of that ECO final database, as section
9.1 lists them, and their read-back gave the figures below.

=====  ======  ==========  ========  ========  =============
Mode   Corner  Setup       Hold      clk mean  ring_clk mean
=====  ======  ==========  ========  ========  =============
func   SS      +3.2 ps     +21.7 ps  332.9 ps  153.2 ps
func   TT      +158.9 ps   +11.1 ps  247.3 ps  110.7 ps
func   FF      +203.2 ps   +5.0 ps   200.2 ps  87.8 ps
shift  SS      +5472.6 ps  +21.7 ps  332.9 ps  153.2 ps
shift  TT      +5581.9 ps  +11.1 ps  247.3 ps  110.7 ps
shift  FF      +5641.0 ps  +5.0 ps   200.2 ps  87.8 ps
=====  ======  ==========  ========  ========  =============

The sign-off command passes the late change (SIGNOFF PASS in run
signoff-14). Its frozen clock arrivals are not held: the late change's
route lays every frozen clock net anew, and 5,432 frozen flops arrive more
than 1 ps away from the frozen level's at SS (worst 11.84 ps) and 4,985 at
FF (worst 7.08 ps); a top balanced to the frozen views must be balanced
again to the late change's. Its port registers stay within the 58.8 ps
window (-35.2 to +21.8 ps at SS, -23.9 to +25.9 ps at FF). ``make eco-instances`` writes the list of every instance that
the ECO added, removed or changed.

For the chip, the change gives ring command code 2 (shadow invalidate, with
a stage argument) and the rebind_all bits [23:20] of the draw header their
function. A front end that does not use them must keep the bits at 0.

9.5 Estimates
-------------

The fakeram macros have one Liberty view, at the typical corner, which is
used at SS, TT and FF alike with a 10% derate in the SDC. Every figure that
includes a macro's arc is therefore an estimate. These are the block's setup
and hold slack at every corner, and the lead of the SRAM clock pins in
section 9.2, which was set against the macros' typical input hold. The
static drop of section 9.3 and the block's power rest on the specification's
macro powers and are estimates as well. The port arcs of the Liberty views
pass no macro, because every port is registered, but the block's internal
paths through the macros are timed on the typical view only.
