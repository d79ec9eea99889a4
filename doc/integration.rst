============================
Thames-DHR Integration Notes
============================

1. Block
========

Thames-DHR sits between the command front end, L2, the copy engine and the
shader front end's resource table, and is reached by software over the register
ring. It is one flat ASAP7 level, ``thames_dhr``, in a 1:2 outline of about
146 x 292 µm that is fixed at RTL freeze. Signals route on M1 to M7, and M8 and
M9 carry the supply grid. Ports, timing and registers are specified in
Thames-DHR Interface, and the function in Thames-DHR Specification.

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

Pins are placed by interface on fixed edges. West and east are the long edges.
The assignment is listed below.

========================  ======  ==================  ====
Interface                 Edge    Position            Pins
========================  ======  ==================  ====
core clock and reset      west    centre              2
draw intake               west    north of the cache  130
register ring             west    north half          68
scan                      west    south half          34
L2 read                   south   whole edge          328
heap-write notifications  south   east of the cache   66
resource-table updates    east    whole edge          532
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
array offset from the VDD array by 21.6 um in x and y. The bump grid is
summarized in the following table.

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
