========================
Thames-DHR Specification
========================

1. Design
=========

Thames-DHR is the bindless descriptor-heap resolver of the graphics command
processor. For each indirect draw it takes a header and up to 16 root-argument
indices from the command front end, expands each index into 32-byte descriptor
addresses, and resolves two descriptors per cycle through a two-bank, two-way
cache of 256 descriptors. Misses are gathered from L2 over a 256-bit AXI4 read
port, and a gather whose line overlaps a heap write in progress is held until
the write ends. Two reorder buffers restore per-draw slot order behind misses.
Bindings that equal the shadow copy of the resource table are dropped, and the
rest are sent to the table as two 256-bit updates per cycle under credits.
Configuration and event counters are reached over a daisy-chained register ring
on its own clock.

The block is one flat level, ``thames_dhr``, in ASAP7 at 850 MHz, with 20 SRAM
macros and about 50,000 standard cells. The late change (shadow-set
invalidation) is a second configuration of the same level, ``thames_dhr_eco``,
signed off against the same limits.

The units are listed below in data-flow order, one module per file.

====================  =========================================================
Module                Function
====================  =========================================================
dhr_intake            skid buffer, header parse, index queue
dhr_expand            root-signature read, two bindings per cycle, address add
dhr_lane_arbiter      round-robin grant of the two banks to the lanes, the fill
                      writer and the waiter drain
dhr_lookup            tag compare, hit way, data read, bank and way select
dhr_miss_tracker      MSHR entries, merge, allocation, waiter counts, AXI issue,
                      fill and waiter drain
dhr_hazard            pending-write table of 8 ranges, overlap vectors, flush
dhr_rob               one per lane, 64 entries, data in four 64x64 register files
dhr_dedupe            shadow read and compare, shadow write queue, clear walker
dhr_emitter           update pairs, credit counter, output registers
dhr_ring_node         ring protocol, configuration and command registers
dhr_config_cdc        configuration and command hand-over to clk
dhr_counters          event counters and their snapshot to ring_clk
dhr_sram_64x256,      macro wrappers
dhr_sram_64x28,
dhr_regfile_64x64
dhr_clock_gate        ICG wrapper
dhr_sync,             data synchronizer and reset synchronizer
dhr_reset_sync
====================  =========================================================

The lane arbiter follows the round-robin arbiter of the funbase sdram2hibi
memory bridge (Description, arbiter type 0), and the gather hold follows its
read-versus-write range check (Detect read and write port overlaps).

2. Clocks and resets
====================

2.1 Clocks
----------

The block has two clocks, listed below. They are asynchronous in both modes,
and the SDC clock names equal their ports.

==========  =====================  ============  ==============================
Clock       Functional period      Shift period  Domain contents
==========  =====================  ============  ==============================
clk         1176 ps (850 MHz)      10 ns         everything but the ring side
ring_clk    5 ns (200 MHz)         10 ns         ring node, configuration
                                                 registers, counter read-out
==========  =====================  ============  ==============================

Setup is met at SS, 0.63 V, 100 C and hold at SS and FF, with 5% OCV early and
late. Clock uncertainty is 35 ps for setup and 8 ps for hold. The SRAM models
are typical only and carry a 10% derate.

2.2 Reset synchronizers
-----------------------

Each domain has an active-low reset pin, ``rst_n`` for clk and ``ring_rst_n``
for ring_clk. The pin drives a two-flop synchronizer (dhr_reset_sync) in its
domain. The internal reset asserts as soon as the pin falls and releases
just after the second rising edge that follows the pin's rise, so the first
edge that sees it released is the third. All other flops use the internal
reset synchronously. Valid and ready outputs are ANDed with the internal reset,
so they fall with the pin, and no port accepts a transfer while the logic
behind it is in reset. In shift mode the internal resets are held inactive.

Clock gates are enabled while their domain is in reset, so that gated
registers see a clock edge and clear.

2.3 Reset of one domain alone
-----------------------------

Either pin may be asserted alone at any time, in mid-traffic, and a reset of
one domain does not hang the other. The effect of each reset alone is listed
below.

.. list-table::
   :header-rows: 1
   :widths: 26 37 37

   * - State
     - rst_n alone
     - ring_rst_n alone
   * - Draws in flight
     - Lost, with the binding count, both ROBs, the dedupe and emitter
       pipelines and the shadow write queue.
     - Continue with the active configuration.
   * - Cache and MSHRs
     - All lines invalid, all entries free. Outstanding AXI reads are
       abandoned, since the L2 port is reset by the same pin.
     - Unchanged.
   * - Pending-write table
     - Empty. The copy engine shares the pin.
     - Unchanged.
   * - Shadow sets
     - Cleared to zero by the walker after the release.
     - Unchanged.
   * - Credit counter
     - Reloaded from the image applied after the release.
     - Adjusted by the difference when the default image is applied.
   * - Event counters, axi_error
     - Cleared.
     - Unchanged in clk.
   * - Core configuration copy
     - Not loaded. The core asks for the whole image.
     - Replaced by the defaults at the next draw boundary.
   * - Ring node, ring registers
     - Unchanged. The ring keeps forwarding and answering, STATUS reads
       core_ready 0, and COUNTER registers keep the last snapshot.
     - Reset values. The node expects a header, and words sampled during the
       reset are not forwarded. COUNTER registers read 0.
   * - Crossings
     - The clk half is idle. A request still open at the release is served.
     - The ring half is idle. After the release the default image is sent in
       a full handshake.

A ring reset therefore returns the core to the default configuration, and
software writes its configuration again after one.

2.4 Minimum reset length
------------------------

Each pin must be held low for at least four cycles of its own clock.

==========  ===========================  ==========
Pin         Minimum low time             Clock
==========  ===========================  ==========
rst_n       4 cycles (4.70 ns)           clk
ring_rst_n  4 cycles (20 ns)             ring_clk
==========  ===========================  ==========

A pin that is low for four periods spans at least three rising edges, and the
release adds two more, so the internal reset is seen low at no fewer than five
edges. The first opens the clock gates. The second clears all registers,
including both stages of each data synchronizer and the request or acknowledge
flop of each crossing. The rest are margin for recovery and removal at the
synchronizer flops. For the ring, four ring_clk cycles also outlast the time
that the core takes to see a request fall and drop its acknowledge (three clk
cycles, 3.5 ns), so the core half is idle before the ring half leaves reset.
The crossing rules that rely on this are in section 13.3.

2.5 Start-up after the core reset
---------------------------------

After the internal core reset releases, the clear walker writes zero to all
256 shadow entries in 64 cycles. At the same time the core raises its request
for the configuration image, and the ring side sends the whole image. The core
applies it at once, since no draw is in progress. ``draw_ready`` rises only
when the walker has finished and the image is applied, no earlier than 64
cycles after the release, and STATUS.core_ready then reads 1. While the ring is
in reset the image cannot be sent, and ``draw_ready`` stays low.

3. Modes
========

The block has two modes, set by two static pins as listed below.

======  =========  =======  ==================================================
Mode    test_mode  scan_en  Behaviour
======  =========  =======  ==================================================
func    0          0        both clocks at their functional periods, scan_out
                            held at 0
shift   1          1        both clocks at 10 ns, clock gates forced on,
                            internal resets inactive, chains shift
======  =========  =======  ==================================================

4. Ports
========

Ports are grouped by interface, each with a fixed prefix and die edge, as
summarized below. The full port list, with widths, timing and handshakes, is
in Thames-DHR Interface, sections 1 to 3.

========================  ==========  ===========================================
Interface                 Edge        Signals
========================  ==========  ===========================================
core clock and reset      west        clk, rst_n
draw intake               west        draw_valid, draw_data, draw_ready
register ring             west        ring_clk, ring_rst_n, ring_in_valid,
                                      ring_in_data, ring_out_valid, ring_out_data
L2 read (AXI4 AR and R)   south       l2_ar*, l2_r*
heap-write notifications  south       notify_valid, notify_start, notify_id,
                                      notify_base, notify_bytes, notify_ready
resource-table updates    east        update_valid, update_stage, update_slot,
                                      update_data, update_credit
scan                      west        test_mode, scan_en, scan_in, scan_out
========================  ==========  ===========================================

Each port is registered within a few microns of its pin. An input reaches its
first flop through at most one level of logic, the load or hold select of its
handshake. Outputs come from flops, with only the reset gate on valid and
ready.

5. Draw format and root signature
=================================

5.1 Draw beats
--------------

A draw is one header beat and, for more than two root arguments, further index
beats on ``draw_data``. The header beat holds the fields below.

=========  ======================  ============================================
Bits       Field                   Use
=========  ======================  ============================================
[15:0]     draw_id                 kept for the record, not sent
[19:16]    arg_count_minus_one     root arguments, 1 to 16
[23:20]    rebind_all[3:0]         one per stage, kept in the header register,
                                   ignored by the frozen design
[63:24]    reserved                ignored
[95:64]    index 0                 index of root argument 0
[127:96]   index 1                 index of root argument 1, ignored for one
                                   argument
=========  ======================  ============================================

Beat m (m of 1 or more) carries the index of root argument 4m - 2 + q in bits
[32q+31:32q], for q from 0 to 3. A draw of A root arguments therefore has one
beat for A of 1 or 2 and 1 + ceil((A - 2) / 4) beats otherwise, so a 16-argument
draw is five beats. Index fields beyond the last argument are ignored.

5.2 Root signature and bindings
-------------------------------

The configuration holds 16 root-signature entries, one per root-argument
position. Each entry has the fields below.

=======  =================  ===================================================
Bits     Field              Use
=======  =================  ===================================================
[5:0]    first_slot         slot of the argument's first descriptor
[11:6]   count_minus_one    descriptors of the argument, 1 to 64
[13:12]  stage              shader stage, 0 to 3
=======  =================  ===================================================

Root argument r with index i resolves descriptors j = 0 to count - 1 into
binding (stage, (first_slot + j) mod 64) from byte address
(heap_base + (i + j) x 32) mod 2^40. Bindings are generated in that order,
argument by argument.

Both counts are encoded as count minus one, so a root argument has 1 to 64
descriptors, and a draw has at least one binding and so a draw marker. A
draw resolves 1 to 1024 bindings.

Bindings are numbered by a count that starts at 0 after the core reset and runs
on across draws. Binding n goes to lane n mod 2 and to ROB entry (n >> 1) mod 64
of that lane, so an odd-sized draw does not put two consecutive bindings in one
lane. The first binding of each draw carries the draw marker to dedupe, where
the draws counter counts it.

6. Address map
==============

A descriptor is one 32-byte line. Its byte address splits as listed below.

========  ========  ==========================================================
Bits      Field     Use
========  ========  ==========================================================
[4:0]     offset    0, descriptors are line aligned
[5]       bank      cache bank, and the bank arbiter's resource
[11:6]    set       set within the bank, 64 sets
[39:12]   tag       28-bit tag in the tag macros
========  ========  ==========================================================

The line address is bits [39:5]. Tags sit in four 64x28 macros and data in
four 64x256 macros, one of each per bank and way. The 256 valid bits and the
128 replacement bits (one per set and bank) are flops.

7. Hit pipeline
===============

Edge 0 is the rising edge at which the header beat transfers. The schedule of
the first binding of a draw, with the cache warm, credits available and no
other traffic, is listed below. Each row gives the work of the cycle that ends
at the edge.

=====  ===============================================  =======================
Edge   Work of the cycle                                Registered at the edge
=====  ===============================================  =======================
0      header beat on draw_data                         intake register
1      root-signature read, index + j, 40-bit address   binding handshake into
       add, early set add, bank arbitration             the lane, tag macro
                                                        address
2      tag out, 28-bit compare on both ways, MSHR and   data macro address of
       fill-buffer compare, allocate or merge           the hit way, MSHR table
3      data out, bank and way select per lane           lane result, ROB write
                                                        unless oldest
4      oldest entry by head bypass or ROB read, shadow  shadow macro address
       address
5      shadow out, 256-bit compare with bypass from     changed flag and data
       older shadow writes
6      pair formation with the next-binding pointer,    update output registers
       credit check
7      ``update_valid`` sampled high
=====  ===============================================  =======================

The limit is that ``update_valid`` is seen high at edge 8 at the latest, so
the schedule has one cycle of margin. The testbench reports
``hit_latency_cycles``, the count of edges from edge 0 to the first edge at
which the draw's first update is sampled, for a draw whose first binding
changes.

Tag and data are read in sequence, so the 256-bit way select has a registered
select and only the hit way's data macro is enabled. Each lane has an issue
queue of four bindings ahead of the bank arbiter, bypassed when empty, so the
lanes can slip apart. A bank serves one lookup per cycle, because both of its
tag macros are read.

8. Misses, merges and fills
===========================

8.1 Lookup outcomes
-------------------

Each lookup is decided at edge 2 of its binding in one of four ways.

* Hit. The line is valid in one way.
* Merge. The line matches a valid MSHR entry, whose waiter count rises at this
  edge.
* Fill buffer. The line matches the line in the fill buffer, and the lookup is
  served from it.
* Allocation. A free entry, chosen a cycle ahead, is allocated at this edge,
  so a miss to the same line in the next cycle merges.

When no entry is free, a lookup
that misses waits at edge 2 and its lane stalls until an entry is freed.
MSHR_ENTRIES is 32 as planned and is set within 16 to 48 after the first
synthesis.

8.2 Entries and gathers
-----------------------

Each entry holds the line address, its state, a waiter count, an 8-bit overlap
vector and a refetch mark. Per lane, the miss tracker keeps a table of the ROB
entries waiting on each MSHR entry, so the ROB only receives data. An entry
with a clear overlap vector is ready to issue, and ready entries issue in
round-robin order. A gather is one AXI read of one line (``arlen`` 0,
``arsize`` 5, ``arburst`` INCR) with ``arid`` equal to the entry number, so
reads return in any order. ``l2_arready`` holds the AR registers directly, so a
request is issued once per issue decision.

8.3 Fills and waiters
---------------------

A returning line goes into the fill buffer. Unless the entry carries a refetch
mark, the fill writer requests the bank and writes the line into the victim
way. The victim is an invalid way if one exists, else the way named by the
set's replacement bit, and each fill sets the bit to the other way.

Waiters are written from the fill buffer one per lane per cycle. The drain asks
the lane arbiter for the lane's ROB write port and takes that lane's lookup
slot in the cycle it is granted. A waiter at the head of its ROB goes straight
to the head stage (edge 4). The waiter count falls as each waiter is written,
and the entry is freed when its count is zero and its tag write is done. An
entry is therefore not freed while a merge is landing, and a lookup between
the fill and the tag write is served by the fill buffer instead of allocating
a second gather.

8.4 Read errors
---------------

A response with SLVERR or DECERR delivers an all-zero descriptor to the
entry's waiters and caches nothing. It is counted in the errors counter and
sets the sticky axi_error bit, which a ring command clears.

9. Heap-write hazard
====================

The copy engine reports each heap write twice on the notification port, with
``notify_start`` 1 when it begins and 0 when it ends, tagged by ``notify_id``.
The pending-write table holds the byte range [base, base + bytes - 1] of up to
eight writes, one per id, and a range of zero bytes meets no line. A
notification takes effect at the edge after it transfers. The rules below keep
stale descriptors out of the cache and out of later lookups.

1. A start invalidates all lines of the cache in one cycle. It wins over a
   fill's valid-bit set on the same edge.
2. A start sets its bit in the overlap vector of each entry whose line meets
   the range. A new entry's vector is computed at allocation against all
   pending ranges, with a start on the same edge included and an end on the
   same edge taken out.
3. An entry issues only with a clear overlap vector. An end clears its bit in
   all entries.
4. A start that meets the line of an entry between the entry's issue and its
   free marks the entry for refetch. The mark covers the read in flight, the
   line in the fill buffer and the wait for a bank grant. Returned data of a
   marked entry is dropped, and the start invalidates the fill buffer if it
   holds that line. The line is not cached.
5. Waiters of a marked entry that are not yet written, and lookups that merge
   into it later, wait for the refetched line. The entry issues again once its
   overlap vector is clear, the refetch mark is cleared at that issue, and the
   refetches counter counts the new gather.
6. The gathers_held counter counts an entry once per allocation, when its
   overlap vector first becomes nonzero.

The rule that verification holds is that no lookup after a start receives data
read before the matching end, and no such data is cached. A lookup before a
start may receive the old or the new descriptor. The edges that define before
and after at the ports are given in Thames-DHR Interface, section 9.

10. Order, dedupe and emission
==============================

10.1 Binding order
------------------

Updates leave in binding order, which is per-draw slot order, and an entry
behind a miss waits. The emitter keeps a next-binding pointer n. The head of
lane n mod 2 holds binding n and may leave alone when it is ready. The head of
the other lane holds binding n + 1 and may leave only together with binding n,
as the younger of the pair. The last binding of an odd-sized draw therefore
leaves without waiting for the next draw, and no binding overtakes an older
one.

10.2 Dedupe and the shadow write queue
--------------------------------------

The shadow sets hold the value last sent for each of 4 stages x 64 slots in
four 64x256 macros. The macro is slot[1:0] and the address is
{stage, slot[5:2]}. Each binding at the head is compared with its shadow entry.
A changed binding is sent and its new value goes into the shadow write queue,
and an unchanged one is dropped and counted as suppressed. With
CONTROL.dedupe_enable at 0, all bindings are sent and still written to the
shadow, so the shadow stays equal to the table.

The queue follows these rules.

* Reads have priority. A queued write retires in a cycle in which its macro is
  not read.
* A read that a queued or in-flight write covers takes that value and skips the
  macro.
* When both bindings of a pair name one stage and slot, the younger is compared
  with the value that the older leaves, in binding order.
* A pair stalls one cycle when both reads need one macro for different
  entries, or when the queue is full. The queue depth is visible only as such
  stall cycles.

Within an ascending run of slots the two reads of a pair use two different
macros, so the queue drains into the other two.

10.3 Credits
------------

Each update uses one credit. The counter starts at the configured value (16
after reset) and each set bit of ``update_credit`` returns one. The emitter
stalls without dropping an update, and with one credit left it sends the older
binding alone. A new configured value is applied as the difference between new
and old, so updates already out stay counted and the updates outstanding do not
exceed the credits in force.

The shortest credit loop is four cycles, as listed below, starting from the
edge e at which an update is registered on the port.

=======  ======================================================================
Edge     Event
=======  ======================================================================
e        update registered on the port, credit taken
e + 1    table samples the update and, at its shortest, drives the credit
e + 2    ``update_credit`` captured in its port register
e + 3    credit added to the counter
e + 4    a new update registered with that credit
=======  ======================================================================

Two updates per cycle over a four-cycle loop need 8 credits. The default of 16
therefore sustains full rate with up to four more cycles of table latency,
which the integration notes state.

11. Throughput and conforming root signatures
=============================================

On hits, a 64-binding draw resolves in 32 cycles in a sustained stream when
both banks and the shadow macros serve two bindings in each cycle. A root
signature conforms for a stream of draws when the two conditions below hold.
Let argument r have first slot f(r), count c(r) and index i(r), and let S(r) be
the number of bindings before it in the draw.

1. Banks. The parity of i(r) - S(r) is the same for all arguments of all
   draws in the stream. The bank of a descriptor is address bit 5, so
   consecutive descriptors of one argument alternate banks. With lane =
   binding mod 2 the condition keeps each lane on one bank, and the two lanes
   on different banks, across argument and draw boundaries.
2. Shadow macros. f(r + 1) = f(r) + c(r) mod 4 for each argument. Slots then
   ascend through the macros without a break, the two reads of each pair use
   different macros, and the writes of the pair before use the other two. A
   64-binding draw advances the macro by 64, a multiple of 4, so the next draw
   of the same signature continues the run.

All counts even with all indices even satisfies condition 1. The table below
works examples through both conditions.

.. list-table::
   :header-rows: 1
   :widths: 40 12 48

   * - Signature and indices
     - Conforms
     - Reason
   * - 16 arguments of 4, first slots 0, 4, ..., 60, even indices
     - yes
     - counts even, slots ascend by 4
   * - one argument of 64, first slot 0, indices of one parity
     - yes
     - one argument, slots ascend
   * - counts 3, 3, 3, 55, first slots 0, 3, 6, 9, indices 0, 1, 0, 1
     - yes
     - i - S is 0, -2, -6, -8, all even
   * - counts 3, 3, 3, 55, indices 0, 0, 1, 1
     - no
     - i - S is 0, -3, -5, -8, bank conflicts at pairs (2, 3) and (8, 9)
   * - counts 3, 5, 3, 5, ..., even indices
     - no
     - 40 bindings in one bank, at least 40 cycles
   * - stage 0 slots 0 to 2, then stage 1 slots 0 to 60
     - no
     - f(1) is 0, not 3, so the read of stage 1 slot 0 meets the write of
       stage 0 slot 0 in macro 0
   * - two one-descriptor arguments at slot 0 of two stages
     - no
     - both reads of the pair need macro 0

The workload run uses conforming signatures for ``hit_draw_cycles``, which
counts the cycles from a draw's first update to the next draw's first update,
with all bindings changed and credits not limiting. The testbench reports a
non-conforming draw with its cycles and its bank and shadow conflicts.

12. Register ring and configuration
===================================

12.1 Ring node
--------------

The ring carries 32-bit words on ring_clk. A packet is a header word followed
by one data word. The node forwards each word with a fixed latency of two
ring_clk cycles and does not stall or drop words. It applies a write addressed
to its node id and forwards it unchanged, and it answers a read request
addressed to it in place, by turning it into a read response that carries the
register value. The packet format is in Thames-DHR Interface, section 5.

12.2 Registers
--------------

The registers are grouped as below. Their addresses, fields, access and reset
values are in Thames-DHR Interface, section 6.

==============  ===============================================================
Group           Registers
==============  ===============================================================
identification  ID
configuration   CONTROL, HEAP_BASE_LO, HEAP_BASE_HI, CREDITS, ROOT_SIG[0..15]
status          STATUS (axi_error, busy bits, core_ready)
commands        COMMAND (cache flush, reserved shadow invalidate, clear
                axi_error), SNAPSHOT
counters        COUNTER[0..11], the last snapshot of the event counters
==============  ===============================================================

12.3 Configuration image
------------------------

The configuration lives in ring_clk flops. A write to any configuration
register marks the image dirty, and the ring side then sends the whole image
to clk. The core holds a received image as staged and applies it only between
draws. Expand takes it at the first draw boundary, holding the next draw for
that cycle, or at once when no draw is in progress. All bindings of a draw
therefore use one image.

12.4 Commands and counters
--------------------------

A COMMAND write carries a code and a stage argument, which cross to clk
together. Code 1 flushes the cache like a heap-write start, without touching
MSHR entries. Code 3 clears axi_error. Code 2 is reserved for the late change
and reaches dedupe, where the frozen design ignores it. Software writes the
next command only when command_busy is clear, and a command written while it
is set is ignored.

The twelve event counters are 32 bits in clk, cleared by the core reset, and
wrap. A SNAPSHOT write copies all of them at once into the COUNTER registers.
Their definitions are in Thames-DHR Interface, section 7.

13. Clock crossings
===================

13.1 Channels
-------------

Three channels cross from ring_clk to clk, each a four-phase request and
acknowledge through dhr_sync with the data held stable while the request is
high. The ring side is the requester of all three, as listed below.

==============  =========================  ===================================
Channel         Data                       Busy bit
==============  =========================  ===================================
configuration   heap base, 16 root         config_busy, from a write until the
                signatures, credits,       image holding it has crossed
                dedupe enable (266 bits)
command         code, stage (6 bits)       command_busy, from an accepted
                                           write until its handshake is idle
snapshot        12 counters, returned in   snapshot_busy, from an accepted
                a held snapshot register   write until its handshake is idle
                (384 bits)
==============  =========================  ===================================

Three levels cross from clk to ring_clk through dhr_sync: the core's request
for the image (need_image), axi_error and core_ready.

13.2 Handshake
--------------

A transfer runs in four phases.

1. The ring side raises the request with the data.
2. The clk side sees the request, captures the data and raises the
   acknowledge. For a snapshot it copies the counters into the held snapshot
   register first.
3. The ring side sees the acknowledge and lowers the request. For a snapshot
   it copies the held snapshot into the COUNTER registers at this point.
4. The clk side sees the request low and lowers the acknowledge. The ring side
   sees it low and is idle.

The ring side changes the data only when idle, at least one ring_clk cycle
(5 ns) after it lowers the request. The clk side sees the request fall within
three clk cycles (3.5 ns), so the data is stable at each capture.

13.3 Reset rules
----------------

Each side's reset returns its half to idle, with its request or acknowledge
low. Only the requester waits for its partner to be idle, with the acknowledge
low, before it starts. A responder leaving reset waits 16 clk cycles and then
serves a request that it finds high, since the data is still stable. The wait
matters for the snapshot. The ring side may still be copying the held snapshot
from an acknowledge given just before the core reset, for at most three
ring_clk cycles (15 ns), and the held snapshot must not be loaded again during
that copy. Together with the minimum reset length of section 2.4, these rules
let either domain be reset in any phase without a deadlock or a torn transfer.

* After the core reset the core copy is not loaded, and need_image is raised
  until an image is applied. The ring side answers it with the whole image.
* After the ring reset the registers take their reset values and the image is
  marked dirty, so the defaults are sent in a full handshake. The core's copy
  does not depend on the history of either side.
* A command open at a ring reset is executed once if the core captured it and
  not at all otherwise. A command open at a core reset may be executed again
  after the release, which gives the same result for codes 1 and 3.
* The held snapshot register has no reset, so a core reset does not change it
  while the ring side copies it. The clk side loads it before each
  acknowledge, so an unknown value is not copied.

14. Scan and clock gating
=========================

All functional flops are scan flops, except the two flops of each reset
synchronizer. There are 16 chains, 14 on clk and 2 on ring_clk, so that no
chain crosses a domain. They are stitched by placement, and no chain ends on
the first stage of a synchronizer. ``scan_out`` is ANDed with ``scan_en``, so it
is constant in func mode, and ``scan_in`` reaches only scan pins.

Register groups with an enable (pipeline data, ROB side tables, MSHR entries,
configuration copies and snapshots) are gated by dhr_clock_gate, an ICG cell
whose test enable is ``scan_en``.

15. Floorplan
=============

15.1 Core area and outline
--------------------------

The core is sized from the macros and the estimated cell area at 53%
utilization. The macro area is derived below.

==================  =====  ==============  ============  ==============
Macro               Count  Size (µm)       Area (µm²)    Use
==================  =====  ==============  ============  ==============
fakeram7_64x256     8      33.25 x 46.8    12,448.8      data, shadow
fakeregfile_64x64   8      8.36 x 28.0     1,872.6       ROB
fakeram7_64x28      4      14.63 x 6.0     351.1         tags
total               20                     14,672.6
==================  =====  ==============  ============  ==============

With about 8,000 µm² of standard cells after scan insertion, the core area is
(14,672.6 + 8,000) / 0.53 = 42,778 µm². A 1:2 outline then gives a width of
sqrt(42,778 / 2) = 146 µm and a height of 292 µm, with the macros taking 34% of
the core. The outline is fixed at RTL freeze from the measured cell area.

Macro pins sit on M4 on one vertical edge, so macros are placed R0 or MY only.
They sit on the placement grid with halos of about 5 µm.

15.2 Regions
------------

The placement follows the data flow from west and south to east. The regions
are listed below.

==============================  ===============================================
Region                          Contents
==============================  ===============================================
south-west                      cache, four data macros in two columns facing
                                a 25 µm channel (west column MY), tag macros at
                                the channel's north end, lookup and fill logic
                                in the channel, 91.5 x 93.6 µm of macros
south edge, east of the cache   MSHRs, hazard table, AXI logic
west edge, north of the cache   intake and expand
centre                          eight ROB register files, one group per lane
north-east                      shadow macros in two columns facing a 25 µm
                                channel with dedupe in it, 15 µm off the east
                                edge
east edge                       emitter output registers beside their pins
north-west                      ring node, configuration, counter snapshot
beside the shadow channel       about 1,000 µm² kept free by a partial
                                blockage for the late change
==============================  ===============================================

15.3 Pin edges
--------------

The pins per edge and the pitch that they need are derived below. West and east
pins are on horizontal layers (M4 pitch 48 nm) and south pins on vertical ones
(M5 pitch 48 nm).

=====  ============  ========================================  ====  ==========
Edge   Length (µm)   Interfaces                                Pins  µm per pin
=====  ============  ========================================  ====  ==========
west   292           clock and reset, intake, ring, scan       234   1.25
south  146           L2 read, notifications                    394   0.37
east   292           updates and credits                       532   0.55
=====  ============  ========================================  ====  ==========

The south edge is the densest, with about eight M5 tracks per pin over the
whole edge. Confined to the 45 µm east of the cache, its pins would have fewer
than three tracks each, so the L2 data pins also run under the cache, where the
fill writer uses them.

15.4 Power grid
---------------

The grid uses the M1 and M2 rails, M5 and M6 straps, and M8 and M9 on top, with
no signal above M7. Static IR drop is at most 3% per rail. It is analyzed at the
typical corner with SRAM power of 2.0 mW per 64x256, 0.8 mW per 64x64 and
0.4 mW per 64x28 (24.0 mW in all), fed at bump sites on M9 at the sources named
in the sign-off configuration.

16. Budgets
===========

16.1 Port budgets
-----------------

Each port keeps what the external delay leaves of its clock period, as derived
below. The internal budget covers the path between pin and port register and
the setup uncertainty.

=========================  ==========  ===============  ===================
Interface                  Period      External delay   Internal budget
=========================  ==========  ===============  ===================
draw intake                1176 ps     530 ps           646 ps
L2 read, notifications     1176 ps     590 ps           586 ps
updates, credit return     1176 ps     765 ps           411 ps
ring                       5 ns        2.0 ns           3 ns
=========================  ==========  ===============  ===================

The update port leaves 411 ps for 530 outputs and the credit input, so
``update_credit`` is captured in a port register before any use. The port
registers sit near the mean clock arrival, and each must arrive within 58.8 ps
(5% of 1176 ps) of it.

16.2 SRAM clock and thresholds
------------------------------

The SRAM clock pins are fed from the register tree about 30 ps early at FF and
50 ps at SS, so that the macro input hold of 50 ps does not need thousands of
buffers. Paths from a macro output into flops gain the early arrival (cycles 3
and 5). Paths from flops into a macro input lose it (cycles 1 and 4, and the
fill writes), and they have room. The cycle 2 path from the tag macros to the
data macro address sees both ends early, so it neither gains nor loses.

LVT is the base threshold and SLVT stays under 32% of cells. Cells are counted
at the first synthesis, and MSHR_ENTRIES is then set within 16 to 48 to come
nearest 50,000.

17. Late change
===============

17.1 Hooks in the frozen design
-------------------------------

The late change adds a valid bit to each of the 256 shadow entries. A stage's
bits are cleared by ring command code 2 with its stage argument, or by the
stage's rebind_all bit in a draw header, and the next draw for that stage then
sends every binding. The frozen design keeps the following for it.

* The rebind_all bits, kept in the header register.
* The draw marker that travels with each binding to dedupe.
* Command code 2 with its stage argument, crossed to clk and routed to dedupe.
* The blockage of about 1,000 µm² beside the shadow channel, and spare gates
  placed after global placement.

The change is an ECO beside the shadow macros, with its new wires from the
header register and the command decode routed as part of it. Outline, pins and
macro placement stay unchanged.

17.2 Rebind-mask queue
----------------------

The rebind masks are consumed in draw order at the draw marker, so a draw still
in flight cannot set a valid bit after a later draw's clear. A draw's mask
enters the queue when its marker is handed from expand to the lookup and
leaves when the marker reaches the shadow compare. The queue must be sized for
all draws that can be in flight between those points. Each draw has at least
one binding, so the worst case is a run of one-binding draws behind a miss,
one draw per binding held. The places that hold a binding are counted below.

=====================================  =======
Holder                                 Bindings
=====================================  =======
two ROBs, 64 entries each              128
two issue queues, four each            8
pipeline registers, edges 1 to 4       8
total                                  144
=====================================  =======

A binding holds its ROB entry from the expand handshake, so some holders
overlap and 144 is an upper bound. The queue has 144 entries of 4 bits.

The flops of the late change are counted in the area kept free, as below, at
the area of a scan flop (SDFHx1, 0.36 µm²).

======================  =====  ==========
Flops                   Count  Area (µm²)
======================  =====  ==========
shadow valid bits       256    93
mask queue, 144 x 4     576    210
queue pointers          16     6
total                   848    309
======================  =====  ==========

At the core's 53% utilization the kept area holds about 530 µm² of cells, so
about 220 µm² remain for the valid-bit read multiplexers, the set and clear
logic and the queue read port. This is an estimate from cell sizes.
