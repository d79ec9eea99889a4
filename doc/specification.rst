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
dhr_lane_arbiter      issue queues, bank grant to the fill writer and the lanes,
                      fill tag and data write
dhr_lookup            tag compare, hit way, data read, bank and way select
dhr_miss_tracker      MSHR entries, merge, allocation, waiter counts, AXI issue,
                      fill and waiter drain
dhr_hazard            pending-write table of 8 ranges, overlap vectors, flush
dhr_rob               one per lane, 64 entries, data in four 64x64 register files
dhr_dedupe            pair selection, shadow read and compare, shadow write
                      queue, clear walker
dhr_emitter           credit counter, send decision, output registers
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

Most gated registers hold data only and have no reset. The few that take a
reset value (the active configuration in clk and the COUNTER registers in
ring_clk) have the internal reset in their gate enable, so they clear.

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
     - Set to 16, then adjusted to the configured value when the first image
       is applied.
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
     - The clk half is idle. A configuration or command request still open
       at the release is served at once, a snapshot request after the
       hold-off of section 13.3.
     - The ring half is idle. After the release the default image is sent in
       a full handshake.

A ring reset therefore returns the core to the default configuration, and
software writes its configuration again after one. The registers of the late
change reset as listed in section 17.7.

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
edges. The first opens the gates of the registers that take a reset value.
The second clears all registers, including both stages of each data
synchronizer and the request or acknowledge flop of each crossing. The rest
are margin for recovery and removal at the synchronizer flops. For the ring, four ring_clk cycles also outlast the time
that the core takes to see a request fall and drop its acknowledge (three clk
cycles, 3.5 ns), so the core half is idle before the ring half leaves reset.
For the core, the four cycles are part of the snapshot hold-off. The crossing
rules that rely on these lengths are in section 13.3.

2.5 Start-up after the core reset
---------------------------------

After the internal core reset releases, the clear walker writes zero to all
256 shadow entries, one row of the four macros per cycle for 64 cycles. At the
same time the core raises its request for the configuration image, and the
ring side sends the whole image. The core applies the first image as soon as
it is captured, since no draw can be in progress. STATUS.core_ready reads 1
once that image is applied, which is normally before the walker ends.
``draw_ready`` rises only when both are done, at the earliest after the 67th
clk edge that follows the pin's rise (two edges of release, 64 walker cycles
and the ready register). While the ring is in reset the image cannot be sent,
and ``draw_ready`` stays low.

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
[23:20]    rebind_all[3:0]         one per stage, ignored by the frozen design
                                   (section 17.3)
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
0      header beat on draw_data                         intake port register
1      root-signature read, index + j, 40-bit address   lane register of
       add                                              expand
2      issue-queue bypass, bank arbitration             tag macro address,
                                                        lookup register, ROB
                                                        side table
3      tag out, 28-bit compare on both ways, MSHR       data macro address of
       compare, allocate or merge                       the hit way, way
                                                        select, MSHR table
4      data out, bank and way select per lane           lane result
5      head by result bypass or ROB read, pair          shadow macro address,
       selection, shadow queue bypass                   compare register,
                                                        shadow queue entry
6      shadow out, 256-bit compare, credit check        update output
                                                        registers
7      ``update_valid`` sampled high
=====  ===============================================  =======================

The limit is that ``update_valid`` is seen high at edge 8 at the latest, so
the schedule has one cycle of margin. Pair formation and the credit check
share the cycle of the shadow compare and load the output registers
directly. The testbench reports ``hit_latency_cycles``, the count of edges
from edge 0 to the first edge at which the draw's first update is sampled,
for a draw whose first binding changes. The design gives 7.

The handshake from expand into a lane is taken at edge 2, and the ROB side
table (stage, slot, draw marker, send-all flag) is written at that edge. Tag
and data are read in sequence, so the 256-bit way select has a registered
select and only the hit way's data macro is enabled. Each lane has an issue
queue of four bindings ahead of the bank arbiter, bypassed when empty, so the
lanes can slip apart. A bank serves one lookup per cycle, because both of its
tag macros are read. The fill writer takes its bank ahead of both lanes.
When both lanes want one bank, the lane named by a priority bit wins and the
bit passes to the other lane.

8. Misses, merges and fills
===========================

8.1 Lookup outcomes
-------------------

Each lookup is decided at edge 3 of its binding in one of three ways.

* Hit. The line is valid in one way.
* Merge. The line matches a busy MSHR entry, which is waiting, issued, or
  filled with its line in the fill buffer. The entry's waiter count rises at
  this edge.
* Allocation. One of two free entries, chosen a cycle ahead, is allocated at
  this edge (the lowest free entry for lane 0, the highest for lane 1), so a
  miss to the same line in the next cycle merges.

The two lanes never hold one bank at edge 3, so they never look up one line
at one edge, and no compare between the lanes is made. An entry stays busy
until its line is in the cache and its waiters are written, so the compare
against the entries also covers the fill buffer.

MSHR_ENTRIES is 16, set after the first synthesis (Run record: first synthesis
and size, section 3). A lookup is granted at an edge only if at least four
entries were free after the edge before, since the two lookups granted then
can allocate at this edge and the two granted now at the next one. While
fewer are free, neither lane is granted, hits included.

8.2 Entries and gathers
-----------------------

Each entry holds the line address, its state (free, waiting, issued or
filled), a waiter count, an 8-bit overlap vector, a refetch mark and a flag
that counts a gather issued again. Per lane, the miss tracker keeps a table of
the ROB entries waiting on each MSHR entry, so the ROB only receives data.

A waiting entry with a clear overlap vector is ready to issue. Ready entries
are chosen in round-robin order, starting after the last entry chosen, into a
candidate register, and the AR registers load the candidate when they are
empty or ``l2_arready`` is high. The entry becomes issued one edge after its
AR registers load. A gather is one AXI read of one line (``arlen`` 0,
``arsize`` 5, ``arburst`` INCR) with ``arid`` equal to the entry number, so
reads return in any order. ``l2_arready`` is only the hold select of the AR
registers, so a request is presented once per issue.

8.3 Fills and waiters
---------------------

A returning beat is captured in a response register, and ``l2_rready`` is low
in the next cycle. The response is loaded into the fill buffer in the cycle
after the beat when the buffer is free, and ``l2_rready`` rises again after
that edge. The port therefore takes at most one beat every two cycles, and
``l2_rready`` stays low while a captured response waits for a busy fill
buffer. A response whose
entry carries a refetch mark, or whose line a start meets in that cycle, is
dropped and does not enter the fill buffer (section 9).

In the cycle after the buffer loads, the fill writer takes the line's bank
and writes the tag into the victim way. The data macro and the valid bit are
written at the next edge, when the bank has no data read. The victim is way 0
if it is invalid, else way 1 if it is invalid, else the way named by the set's
replacement bit. The bit names the way not used last, and each fill and each
hit sets it to the other way.

Waiters are drained from the fill buffer from the cycle after it loads, one
per lane per cycle, lowest ROB index first. While a lane has a waiter to
drain, its lookups are not granted, and the waiter takes the lane result
register in a cycle in which the lane has no hit. A waiter at the head of its
ROB goes from the result register straight to the head stage (edge 5). The
waiter count falls at the edge at which the waiter enters the result register.

The entry and the fill buffer are freed together, at the first edge at which
the data write is done, the registered waiter count is zero, and no lookup
merges into the entry. An entry is therefore not freed while a merge is
landing, and a lookup before the free merges instead of allocating a second
gather. The next response enters the fill buffer one cycle after the free at
the earliest.

8.4 Read errors
---------------

A response with SLVERR or DECERR enters the fill buffer but is not written to
the cache. Its waiters receive an all-zero descriptor, and the entry is freed
when they are written. The response is counted in the errors counter, and
sets the sticky axi_error bit, when it leaves the response register (into the
fill buffer, or dropped), which is the edge at which ``l2_rready`` rises again.
While the fill buffer still holds an earlier line, that edge can come many
cycles after the beat. Ring command 3 clears axi_error. An error response
that is dropped for a refetch mark is counted too.

9. Heap-write hazard
====================

The copy engine reports each heap write twice on the notification port, with
``notify_start`` 1 when it begins and 0 when it ends, tagged by ``notify_id``.
The pending-write table holds the byte range [base, base + bytes - 1] of up to
eight writes, one per id, and a range of zero bytes meets no line. A range
that runs past the top of the address space is clipped there.
``notify_ready`` rises after the third edge that follows the rise of
``rst_n`` and stays high until the next core reset. A notification is
registered as it transfers and takes effect at the next edge. The rules below
keep stale descriptors out of the cache and out of later lookups.

1. A start invalidates all lines of the cache in one cycle, a start of zero
   bytes included. It wins over a fill's valid-bit write on the same edge.
2. A start sets its bit in the overlap vector of each entry whose line meets
   the range, whatever the entry's state. A new entry's vector is computed at
   allocation against all pending ranges, with a start that takes effect at
   the allocation edge included and an end that takes effect there taken out,
   per id. Such a notification transferred one edge before the allocation. A
   start that transfers at the allocation edge sets the bit at the next edge,
   like any start. An end clears its bit in all entries.
3. Only entries with a clear overlap vector become the issue candidate. An
   entry that is the candidate, or in the AR registers, when a start meets it
   is still sent on AR.
4. An entry is marked for refetch when a start meets it while it is in the AR
   registers or issued, and in the cycle after its AR registers load if its
   overlap vector is then not clear. The response of a marked entry is
   dropped, the mark is cleared, and the entry returns to waiting. It issues
   again once its overlap vector is clear.
5. A start that meets the line in the fill buffer drops the buffer, whether or
   not the cache write is done, and the entry returns to waiting with its
   count. Its remaining waiters and later merges wait for the new line, and
   the entry issues again even when its count is zero. When the entry is
   freed at the edge of the start, the free wins, because no waiter is left
   and the flush at that edge invalidates the line.
6. A waiter that entered the result register before the start keeps its data.
   Its lookup preceded the start.
7. The refetches counter counts an entry each time it loads the AR registers
   again after a drop. The gathers_held counter counts an entry once, when it
   is freed, if its overlap vector was nonzero at any time since its
   allocation.

The rule that verification holds is that no lookup after a start receives data
read before the matching end, and no such data is cached. A lookup before a
start may receive the old or the new descriptor. The edges that define before
and after at the ports are given in Thames-DHR Interface, section 9.

10. Order, dedupe and emission
==============================

10.1 Binding order
------------------

Updates leave in binding order, which is per-draw slot order, and an entry
behind a miss waits. Dedupe keeps one bit, next_lane, the lane of the next
binding n to leave. Because bindings alternate between the lanes, the head of
lane next_lane holds binding n and the head of the other lane holds n + 1. The
head holding n may leave alone when it is ready, and next_lane then flips. The
head holding n + 1 may leave only together with n, as the younger of the
pair, and next_lane then stays. The last binding of an odd-sized draw
therefore leaves without waiting for the next draw, and no binding overtakes
an older one.

10.2 Dedupe and the shadow write queue
--------------------------------------

The shadow sets hold the value last decided for each of 4 stages x 64 slots in
four 64x256 macros. The macro is slot[1:0] and the address is
{stage, slot[5:2]}. Each binding that leaves the head is compared with its
shadow entry. A changed binding is sent, and an unchanged one is dropped and
counted as suppressed. Every binding that leaves writes its value to the
shadow, changed or not. With CONTROL.dedupe_enable at 0, all bindings are sent
and still written, so the shadow stays equal to the table. Each binding
carries the dedupe_enable of the image that expand used for it.

The shadow write queue has one entry per macro. An entry is loaded at the edge
at which its binding leaves and is written to its macro in the next cycle,
always. When both bindings of a pair name one slot, only the younger's value
is queued. The old value of a binding comes from the first of these sources
that applies:

1. the older binding of the same pair, for a younger on the same stage and
   slot,
2. the queue entry of the macro, when it holds the same row,
3. the macro.

A macro is never read and written in one cycle. When the older binding's macro
holds a queued write to another row, neither binding leaves in that cycle.
When the younger needs the older's macro for another slot, or its own macro
holds a queued write to another row, the older leaves alone and the younger
follows as the older of the next pair. The queue has no full condition. A pair is taken only when the compare register is
empty or the emitter accepts it in that cycle.

Within an ascending run of slots the two reads of a pair use two different
macros, and the queue entries of the pair before use the other two, so the
pipeline runs at two bindings per cycle. No binding leaves while the clear
walker runs.

10.3 Credits
------------

Each update uses one credit. The counter starts at 16 after reset, and each
set bit of ``update_credit`` returns one. The emitter loads the compared pair
into the output registers, port 0 carrying the older binding, and a changed
update without a credit waits there with its valid low. No new pair is taken
while one waits, and no update is dropped. With one credit left the older
update is sent alone, and the younger follows on port 1 when a credit returns.
A new configured value is applied as the difference between new and old, so
updates already out stay counted and the updates outstanding do not exceed
the credits in force. The counter is signed and may go below zero after the
value is lowered.

The shortest credit loop is three cycles, as listed below, starting from the
edge e at which an update is registered on the port.

=======  ======================================================================
Edge     Event
=======  ======================================================================
e        update registered on the port, credit taken
e + 1    table samples the update and, at its shortest, drives the credit
e + 2    ``update_credit`` captured in its port register
e + 3    a new update registered with that credit, which is counted in the
         same cycle
=======  ======================================================================

Two updates per cycle over a three-cycle loop need 6 credits. The default of
16 therefore sustains full rate with up to five more cycles of table latency,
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
draws. Expand takes it in a cycle in which its next binding is the first of a
draw, with both the argument position and the descriptor cursor at 0. If that
binding is already in the intake, it is held for the cycle. An intake that
runs empty between two beats of one draw is not a draw boundary, so the image
waits for the end of the draw. The first image after a core reset is applied
as soon as it is captured. Expand reads the heap base, the root signature and dedupe_enable
when it generates a binding, so all bindings of a draw use one image even
while older bindings are still in flight.

12.4 Commands and counters
--------------------------

A COMMAND write carries a code and a stage argument. Only codes 1, 2 and 3
are accepted. An accepted command sets command_busy, and its code and stage
cross to clk together. A write of any other code, or any write while
command_busy is set, is ignored and leaves command_busy unchanged. Code 1
flushes the cache like a heap-write start, without touching MSHR entries or
the fill buffer. Code 3 clears axi_error, and an error response on the same
edge wins. Code 2 is reserved for the late change. It crosses to clk and is
held there with its stage in the command registers of dhr_config_cdc, and the
frozen design takes no action on it. Synthesis removes the unread stage bits,
which the late change adds back (section 17.5).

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
                                           write of code 1, 2 or 3 until its
                                           handshake is idle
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
low, before it starts. The configuration and command responders serve a
request that they find high from the first edge after their release, since
the data is still stable.

The snapshot responder is held off for fifteen clk cycles after the release.
The ring side may still be copying the held snapshot from an acknowledge
given just before the core reset, up to three ring_clk cycles (15 ns) after
that acknowledge, and the held snapshot must not be loaded again during that
copy. With the minimum reset length of section 2.4, the first load after a
core reset comes at least seventeen clk edges after the pin rises, more than
23 ns after the pin falls, which leaves about 8 ns of margin over that copy. Together these rules let either domain be reset in any phase
without a deadlock or a torn transfer.

* After the core reset the core copy is not loaded, and need_image is raised
  until an image is captured. The ring side answers it with the whole image.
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
buffers. Paths from a macro output into flops gain the early arrival (the
cycles ending at edges 3, 4 and 6 of the hit pipeline). Paths from flops into
a macro input lose it (the cycles ending at edges 2 and 5, and the fill
writes), and they have room. The path from the tag macros to the data macro
address in the cycle ending at edge 3 sees both ends early, so it neither
gains nor loses.

LVT is the base threshold and SLVT stays under 32% of cells. The first
synthesis gave 79,224 cells with 32 MSHR entries and 66,095 with 16, so
MSHR_ENTRIES is 16, the setting nearest 50,000 (Run record: first synthesis
and size).

17. Late change
===============

17.1 Function
-------------

The late change adds a valid bit to each of the 256 shadow entries. The bits
of one stage are cleared by a draw whose header sets that stage's rebind_all
bit, or by ring command code 2 with that stage as its argument. A binding
whose entry is invalid is sent whether or not it equals the shadow, and every
binding that leaves the head sets the valid bit of its entry. Dedupe, the
shadow write queue and the credits are otherwise as in section 10. With no
clear every bit stays set, and the block behaves as the frozen design.

A clear takes effect at a draw marker, before the marker's own binding is
compared. The flagged draw is therefore the first draw to which its own mask
applies, and bindings of older draws that leave before its marker cannot undo
the clear. The change goes in as an ECO on the frozen database, in the
configuration ``thames_dhr_eco``. Outline, pins and macro placement stay
unchanged.

The requirement that the next draw for the stage sends every binding is read
through the valid bits, and this reading is the specification's decision. It
keeps the architecture's wording, in which the masks clear valid bits in draw
order and the bindings set them. Its consequences are listed below.

* A slot that the flagged draw binds twice with one value is sent once. The
  second binding finds the bit set by the first and is compared as usual.
* A slot of the stage that the flagged draw does not bind stays invalid until
  a later draw binds it, and that draw sends it.
* A flag or a command for a stage that the draw does not bind still clears
  the stage.

The other reading, in which every binding of the next draw is sent, would
need a per-draw flag beside the valid bits. It would also leave the slots
that the next draw does not bind to be compared against a shadow that the
clear was meant to void.

The reference model follows this rule when its late_change option is set. It
applies a ring command at the next draw that it is given, which is one of the
orders that section 17.6 allows.

17.2 Frozen netlist and added registers
---------------------------------------

The frozen netlist has no spare gates, and the flow places none. Synthesis
removed the registers that nothing reads, which are the header register's
draw_id and rebind_all bits and the stage bits of the command crossing
(command_held[5:4] in ring_clk and cmd_stage in clk). The ECO builds on the
following, which the netlist keeps.

* The draw marker in the lane registers of expand, in the ROB side tables and
  in compare_marker.
* Bits [23:20] of the intake's port and skid beat registers, which later
  beats use for index fields.
* cmd_valid and cmd_code in clk, and command_held[3:0] in ring_clk.
* The compare register of dedupe (compare_valid, compare_stage,
  compare_slot and compare_send_all).
* lane_open of expand, one net per lane in the frozen netlist.
* The soft placement blockage of 100 x 10 µm (1,000 µm²) at the south mouth
  of the shadow channel, held at 20% density.

The logic that the ECO adds is held in two modules of its own, so that the ECO
can synthesize it with its hierarchy kept and leave every frozen gate as it
is. dhr_rebind (instance u_rebind in dhr_dedupe) holds the mask queues, the
clears and entries of the compare pair, the valid bits, the reads and the
send-all OR. It takes compare_valid and compare_send_all from the compare
register, which stays as frozen, and its output (rebind_send_all in dedupe)
replaces compare_send_all in the two pair_changed terms, its only readers.
It does not read compare_stage or compare_slot, whose flops already drive
frozen logic through hold buffers and long wires. The entries are taken from
the head fields at the same edge instead (section 17.4). dhr_mask_write
(instance u_mask_write in dhr_expand) holds pending_clear, the mask write
registers and the flagged-marker counts. Its output lane_open_held replaces
lane_open in emit0 and emit1, the only readers of lane_open, in the same way
that rebind_send_all replaces compare_send_all. Every input of the two
instances is a signal that the frozen RTL already has, as a name or a bit or
part select, never an expression or a constant. Each therefore carries a
function that the frozen netlist computes, apart from the emit0 and emit1
inputs, which read lane_open_held through the splice. The ports of dhr_rebind are listed
below. The signals are those of dhr_dedupe.

==================  =====  ===  ==============================================
Port                Width  Dir  Signal in dhr_dedupe
==================  =====  ===  ==============================================
clk                 1      in   clk
reset_n             1      in   reset_n (the internal core reset)
scan_en             1      in   scan_en
mask_write_valid    2      in   mask_write_valid (port, from expand)
mask_write_index    12     in   mask_write_index (port, from expand)
mask_write_bits     8      in   mask_write_bits (port, from expand)
next_lane           1      in   next_lane
head_leave          2      in   head_leave
room                1      in   room
go_older            1      in   go_older
go_younger          1      in   go_younger
older_marker        1      in   older_marker
younger_marker      1      in   younger_marker
older_stage         2      in   older_stage
older_slot          6      in   older_slot
younger_stage       2      in   younger_stage
younger_slot        6      in   younger_slot
compare_valid       2      in   compare_valid
compare_send_all    2      in   compare_send_all
send_all            2      out  rebind_send_all, read by pair_changed
mask_pop            2      out  mask_pop (port, to expand)
==================  =====  ===  ==============================================

The ports of dhr_mask_write are listed below. The signals are those of
dhr_expand. The module selects the lane of each marker from binding[0] as
the lane registers do, so it needs no signal of the per-lane generate
block.

==================  =====  ===  ==============================================
Port                Width  Dir  Signal in dhr_expand
==================  =====  ===  ==============================================
clk                 1      in   clk
reset_n             1      in   reset_n (the internal core reset)
emit0, emit1        1, 1   in   emit0, emit1
first0, first1      1, 1   in   first0, first1
binding             7      in   binding
rob_index1          6      in   rob_index1
head_rebind_all     4      in   head_rebind_all (port, head_beat[23:20] of
                                intake)
port_rebind_all     4      in   port_rebind_all (port, port_beat[23:20] of
                                intake)
cmd_valid           1      in   cmd_valid (port)
cmd_code            4      in   cmd_code (port)
cmd_stage           2      in   cmd_stage (port)
lane_open           2      in   lane_open
mask_pop            2      in   mask_pop (port, from dedupe)
lane_open_held      2      out  lane_open_held, read by emit0 and emit1
mask_write_valid    2      out  mask_write_valid (port, to dedupe)
mask_write_index    12     out  mask_write_index (port, to dedupe)
mask_write_bits     8      out  mask_write_bits (port, to dedupe)
==================  =====  ===  ==============================================

The new wires between units (the mask write, mask_pop, head_rebind_all and
port_rebind_all) pass through the top level, which also connects cmd_valid,
cmd_code and cmd_stage to expand.

The registers that the ECO adds are listed below. All are scan flops. The
header register's bits are not added back, because that register loads when
argument 0 of a draw is consumed, not when the draw's marker is emitted
(section 17.3). The cells of dhr_rebind are placed in and around the kept
area, and those of dhr_mask_write beside expand.

.. list-table::
   :header-rows: 1
   :widths: 24 10 9 9 32 16

   * - Register
     - Bits
     - Clock
     - Reset
     - Load and gating
     - Module
   * - shadow_valid
     - 4 x 64
     - clk
     - all 1
     - one dhr_clock_gate per stage, enabled by room or the internal reset
     - dhr_rebind
   * - update_older_clear, update_younger_clear
     - 2 x 4
     - clk
     - 0
     - with the compare register (room), through a hold multiplexer
     - dhr_rebind
   * - older_stage_select, younger_stage_select
     - 2 x 4
     - clk
     - 0
     - with the compare register (room), through a hold multiplexer
     - dhr_rebind
   * - older_high_select, older_low_select, younger_high_select,
       younger_low_select
     - 4 x 8
     - clk
     - 0
     - with the compare register (room), through a hold multiplexer
     - dhr_rebind
   * - mask_queue index and mask, per lane
     - 2 x 4 x 10
     - clk
     - none
     - on the entry's write, through a hold multiplexer
     - dhr_rebind
   * - mask_queue valid, per lane
     - 2 x 4
     - clk
     - 0
     - set on the entry's write, cleared at the edge after its removal
       (mask_pop)
     - dhr_rebind
   * - mask_queue write and read pointers, per lane
     - 2 x 2 x 2
     - clk
     - 0
     - the write pointer advances on a write, the read pointer at the edge
       after a removal (mask_pop)
     - dhr_rebind
   * - leave_pending and match_pending, per lane
     - 2 x 2
     - clk
     - 0
     - every edge, not gated; mask_pop is their AND
     - dhr_rebind
   * - mask_head, per lane
     - 2 x 6
     - clk
     - 0
     - advances at the edge after the lane's head leaves (leave_pending)
     - dhr_rebind
   * - mask_write_valid, per lane
     - 2 x 1
     - clk
     - 0
     - every edge, not gated
     - dhr_mask_write
   * - mask_write_index and mask_write_bits, per lane
     - 2 x 10
     - clk
     - none
     - every edge, not gated
     - dhr_mask_write
   * - pending_clear
     - 4
     - clk
     - 0
     - every edge, not gated
     - dhr_mask_write
   * - mask_count and mask_full, per lane
     - 2 x 4
     - clk
     - 0
     - every edge, not gated
     - dhr_mask_write
   * - command_held[5:4]
     - 2
     - ring_clk
     - none
     - with command_held[3:0] on command_accept, through a hold multiplexer
     - dhr_config_cdc
   * - cmd_stage
     - 2
     - clk
     - 0
     - with cmd_code on command_capture, through a hold multiplexer
     - dhr_config_cdc

Each reset in the table is that of the register's clock domain. The ECO adds
454 flops and 4 clock gates in all. command_held[5:4] and cmd_stage stay in
the frozen module, where the frozen RTL already has them.

17.3 Rebind masks
-----------------

A draw's rebind mask is the rebind_all field of its header, ORed for at most
one draw with the pending command mask. It is taken at the edge at which
expand emits the draw's marker into a lane register (edge 1 of section 7),
from the beat that the argument window reads in that cycle. The sources are
listed below.

============================  ================  ==============================
Marker position in the cycle  Header bits       Pending mask
============================  ================  ==============================
older binding (first0)        head_beat[23:20]  taken
younger binding (first1)      port_beat[23:20]  taken when the older binding
                                                is not a marker
============================  ================  ==============================

head_beat is the skid beat when that is valid and the port beat otherwise. A
younger marker opens the draw whose header is in the port beat, behind the
last argument of the previous draw in the skid beat. The header register is
not a source. It loads when argument 0 is consumed, which for an argument of
more than two descriptors comes cycles after the marker, and a cycle that
takes two one-binding draws loads only the second header.

A draw whose mask is not zero is a flagged draw, and its marker a flagged
marker. Each lane keeps the masks of its flagged markers in mask_queue, a
queue of four entries. An entry holds the marker's ROB index and its mask,
with a valid bit. At the emission edge the lane's mask write register loads a
write flag (mask_write_valid), set for a flagged marker emitted into the
lane, the binding's ROB index (binding[6:1] for the older binding,
rob_index1 for the younger) and the mask. The queue takes the entry at its
write pointer at the next edge, edge 2 of the marker. Markers with a zero
mask are not queued.

Each lane's bindings are emitted and leave its ROB head in one order, so the
oldest entry of the queue belongs to the oldest flagged marker of the lane
still in flight. mask_head follows the lane's head pointer, one edge late
after a leave. The entry at the queue's head matches when it is valid, its
index equals the lane's head index and the head binding is a marker. The matching entry's mask is
the head marker's mask, and every other head binding reads a zero mask. A
lane holds at most 64 bindings, so ROB indices are unique among the
bindings of a lane in flight, and no other binding can match.

head_leave settles late in the pair-selection cycle, so it is registered
before it moves the queue. Each lane has the two registers below, which
load at every edge.

=============  ===========================================================
Register       Loads
=============  ===========================================================
leave_pending  head_leave of the lane
match_pending  the match of the cycle
=============  ===========================================================

mask_pop of the lane is leave_pending AND match_pending: the entry that
matched in the cycle before was removed by its marker's leave. In the cycle
after a leave, mask_head and the read pointer have not yet taken the step,
so the match reads the lane's head index as mask_head plus leave_pending
and the queue's head as the read pointer plus mask_pop. At the end of that
cycle mask_head and the read pointer load these sums, and the entry at the
read pointer is cleared when mask_pop is set. The match, the head marker's
mask and mask_pop are therefore those of a queue that took the step at the
leave edge itself, cycle for cycle, and only the edge at which the queue's
own registers change moves. No write can meet the clear, because the
flagged-marker count below still covers the entry at that edge. Should one
do so, the write wins. A marker cannot reach the head before edge 5, so the
write at edge 2 comes in time.
The mask write register gives the wires from expand, on the west edge, a
full cycle to the kept area.

A single queue for both lanes, filled as markers are handed from expand to
the lookup, would not be in draw order, because each lane's hand-off waits
on its own issue queue. A lane whose issue queue is full lets the other lane
push a younger marker first, and the masks then meet the wrong draws. The
queues take the order of the ROBs, which emission sets (binding n goes to
lane n mod 2 and entry (n >> 1) mod 64), so no order between the lanes has
to be kept. The two markers of one cycle always fall in different lanes, so
each queue takes at most one write and one removal per edge.

A lane takes no binding while four flagged markers of the lane are in
flight. dhr_mask_write counts them per lane in mask_count, which rises at
the emission edge of a flagged marker into the lane and falls at the end of
a cycle in which mask_pop is high, one edge after the marker's leave. mask_full is a register that loads at the same edges
as mask_count and is set when the value that mask_count loads is four. The
lane's lane_open in expand is ANDed with not mask_full. The count is never
below the valid entries plus a write in flight, so no write meets a full
queue. The hold stops every binding of the lane, not only flagged markers,
and ends at the edge after the one at which the oldest flagged marker of
the lane leaves.
The markers in flight never wait for emission, so the hold cannot deadlock.

A flagged marker is counted from its emission edge until the edge after
its leave, which on hits is five edges. Because emit1 needs emit0 and each
binding has a fixed lane, a held lane stops all emission of expand within a
cycle. On hits only flagged draws of two bindings are slowed by the hold.
They run at four draws in six cycles against one draw a cycle in the frozen
design. The intake takes one beat per edge, so draws of one binding run at
one a cycle at most, flagged or not, and the hold does not slow them. A draw
holds one marker, so the hit latency of 7 cycles and the 32-cycle draw,
flagged or not, are those of the frozen design. Misses, credit stalls and
split pairs keep a marker in flight for longer and make the hold more
frequent.

The ring command's clear waits in pending_clear, a 4-bit mask in clk, by the
rules below.

1. In a cycle in which cmd_valid is high with cmd_code 2, the bit of
   cmd_stage is ORed into pending_clear at the edge that ends the cycle.
2. The older marker emitted in a cycle takes pending_clear as it stands in
   that cycle, and pending_clear is cleared at the emission edge.
3. A command bit ORed in at that same edge stays pending for the next marker.
   Commands for several stages with no marker between accumulate.

pending_clear is not visible to software and needs no draw to follow. It
waits for the next marker however long that takes.

17.4 Valid bits
---------------

The 256 valid bits are indexed like the shadow entries by stage and slot. A
pair, or an older binding alone, leaves the head at the edge E at which it
loads the compare register of dedupe (section 10.2). On the schedule of
section 7, E is edge 5 for the first binding of a draw. The pair is compared
in the cycles that follow E, one cycle or more when credits hold it, and it
is released at the next edge at which the compare register has room (room).
The rules are listed below.

1. A marker's mask is read from its lane's mask queue in the cycle that ends
   at E. At E the clears update_older_clear and update_younger_clear load
   with the compare register and take the mask of the older and of the
   younger, or zero for a binding without a marker or one that does not
   leave. The entry registers load at E as well and take the older's and the
   younger's stage and slot from the head fields, the values that the
   compare register takes.
2. In the compare cycle each binding of the pair reads the valid bit of its
   entry from shadow_valid, the clears and the entry registers. Not-valid is
   ORed with compare_send_all where pair_changed reads it, so the compare
   register, the credit check and the emitter are unchanged.
3. At the edge that releases the pair, shadow_valid takes the pair's clears
   and the sets of its bindings (compare_valid), and the compare register
   and the clears load the next pair.
4. Within a pair the older's clear comes first, then the older's set, then
   the younger's clear and then the younger's set. Each binding reads the
   bits after the clears and sets that precede it, so the younger of a
   same-slot pair reads 0 when its own mask clears its stage.

The rules give the values below. V is an entry's bit before the pair. Mo and
My are the bits of the older's and the younger's mask for the entry's stage,
zero for a binding without a marker. So and Sy are 1 for the entry of the
older and of the younger binding.

===============================  ==============================================
Quantity                         Value
===============================  ==============================================
bit read by the older            V and not Mo
bit read by the younger          ((V and not Mo) or So) and not My
V after release, older alone     (V and not Mo) or So
V after release, pair            (((V and not Mo) or So) and not My) or Sy
V, compare register empty        V
===============================  ==============================================

These values are the rule of section 17.1 applied binding by binding. The
entry registers hold each binding's entry as three one-hot decodes, listed
below for the older. The younger's registers are the same, loaded from
younger_stage and younger_slot.

==================  =====  =================================
Register            Bits   Value loaded at E
==================  =====  =================================
older_stage_select  4      one-hot of older_stage
older_high_select   8      one-hot of older_slot[5:3]
older_low_select    8      one-hot of older_slot[2:0]
==================  =====  =================================

With So, Ho and Lo for the older's decodes and Sy, Hy and Ly for the
younger's, and V[s][h][l] for shadow_valid of stage s and slot 8h + l, the
reads are made as below. The OR over entries is a one-hot AND-OR, so no
part of the read decodes a binary index.

==================  ==========================================================
Signal              Value
==================  ==========================================================
older hit           OR over s, h, l of V[s][h][l] and So[s] and Ho[h] and
                    Lo[l]
younger hit         the same with Sy, Hy and Ly
same entry          OR(So and Sy) and OR(Ho and Hy) and OR(Lo and Ly)
older bit           older hit and not OR(update_older_clear and So)
younger bit         ((younger hit and not OR(update_older_clear and Sy)) or
                    same entry) and not OR(update_younger_clear and Sy)
send_all            compare_send_all OR {not younger bit, not older bit}
==================  ==========================================================

At the release, the older sets bit [s][h][l] when compare_valid[0] and So[s]
and Ho[h] and Lo[l] are all 1, and the younger likewise with
compare_valid[1] and its own decodes. A clear of stage s takes every bit of
that stage.

shadow_valid has one dhr_clock_gate per stage, enabled by room or the internal
reset, and the clears and the entry registers hold through a multiplexer
selected by room. Every edge at which the compare register loads therefore
applies the update of the pair that it held, and the entry registers always
describe the pair in the compare register. When it held none, compare_valid
and the clears are zero, so nothing is set or cleared and the gates need no
other enable term. Until the release, shadow_valid still holds the state
before the pair, because nothing else changes it, so the reads need no
forwarding. The reads, the set decodes and the 256 D inputs start at
compare_valid, compare_send_all, the clears, the entry registers and
shadow_valid, which are all flops. The leave decisions (go_older and
go_younger) reach only the D inputs of the 8 clears and, through head_leave,
of leave_pending. The head fields reach only the 40 D inputs of the entry
registers.

The entry registers reset to zero, which reads as no entry. They are read
only where compare_valid qualifies the result, because send_all enters
pair_changed behind compare_valid and the sets are ANDed with it. After a
reset, compare_valid is zero until go_older, which implies room, so the
entry registers have loaded by the first cycle in which they are used.

A compare register held by a credit stall keeps its send-all bits. room is
low, so the compare register, the clears, the entry registers and
shadow_valid all hold, and the reads see the same registers in every cycle
of the stall.

A bit, as the reads see it, is set when its pair is released, not when the
shadow write queue writes the value to its macro. The next pair is read only
after that release, with its own clears applied, so a clear of the next pair
wins over the set of the pair before. The shadow write queue and the
old-value sources of section 10.2 are unchanged, and the younger of a
same-slot pair still compares with the older's value.

A binding sent for an invalid entry is counted in updates_sent. The draws
counter still counts markers at the compare register.

17.5 Command crossing
---------------------

Code 2 crosses like codes 1 and 3 (sections 12.4 and 13.1). The ECO adds back
command_held[5:4] in ring_clk, loaded with command_held[3:0] on
command_accept, and cmd_stage in clk, loaded with cmd_code on command_capture
and reset to 0 by rst_n. cmd_stage is stable while cmd_valid is high.

The new clk flops need the exceptions of cmd_code, because command_held is
held in ring_clk while they load on the synchronized request. The ECO
configuration's SDC therefore adds ``*cmd_stage*`` beside ``*cmd_code*`` to
the set_max_delay of one clk period and to the hold false path from ring_clk.
Its crossing entry qualifies command_held into cmd_stage as well as cmd_code.
Without them the stage bits form an unqualified path in timing and in the
crossing check.

17.6 Outcomes at the ports
--------------------------

The outcomes where the change meets other requests are listed below. For the
ECO configuration they add to the table of Thames-DHR Interface, section 9,
and replace the action of code 2 in section 6.3.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Requests
     - Outcome
   * - A rebind_all flag and older draws in flight
     - The clear applies at the flagged draw's marker. Older bindings set
       their bits before it, and the flagged draw sends the first binding of
       each of its slots in the flagged stages.
   * - A command 2 and the draws
     - The clear applies at the first marker that expand emits after the
       command reaches pending_clear. That marker belongs to a draw no later
       than the first draw whose header transfers after command_busy is read
       clear following the write. From that marker on, the first binding of
       each slot of the stage is sent. Which draw between the write and that
       point takes the clear is free.
   * - A command 2 and a rebind_all flag for one stage
     - Each clears the stage at the marker that takes it, and both may fall
       on one marker. Neither is lost.
   * - Commands 2 for two stages with no draw between
     - Both stages are cleared at the next marker. The second command is
       written after command_busy reads clear, as for every command.
   * - A command 2 open at a core reset
     - It may be executed again after the release. The first draw then sends
       the first binding of each slot of that stage.
   * - A command 2 open at a ring reset
     - Executed once if the core captured it, and not at all otherwise.
   * - A core reset with masks or a command pending
     - Both are lost with the draws in flight, and every valid bit is set,
       which matches the zeroed shadow and table.

17.7 Resets
-----------

The registers of the late change reset as listed below, in addition to the
table of section 2.3.

========================================  =============================  =============
Register                                  rst_n alone                    ring_rst_n
                                                                         alone
========================================  =============================  =============
shadow_valid                              all set                        unchanged
mask_queue valid bits and pointers        0, every entry dropped         unchanged
mask_queue index and mask                 unchanged, read only behind    unchanged
                                          the entry's valid bit
mask_head                                 0, with the ROB heads          unchanged
leave_pending, match_pending, mask_count  0                              unchanged
and mask_full
mask_write_valid, pending_clear           0, a pending command dropped   unchanged
mask_write_index, mask_write_bits         unchanged, read only behind    unchanged
                                          mask_write_valid
update_older_clear, update_younger_clear  0, with compare_valid          unchanged
stage, high and low selects               0, with compare_valid          unchanged
cmd_stage                                 0                              unchanged
command_held[5:4]                         unchanged                      no reset
========================================  =============================  =============

Setting every valid bit keeps the frozen behaviour after a core reset,
because the walker leaves the shadow at zero and the same reset clears the
table. It also leaves no unknown bit for the four-state check. An entry's
index and mask are not reset, because every match is qualified by the
entry's valid bit, which is. No mask of a lost draw survives, because the ROBs, the binding
count, mask_head, leave_pending, match_pending, the queues and the counts
of dhr_mask_write restart together. The clears and entry registers of a
pair in the compare
register are dropped with the pair, since the same reset sets every valid
bit. The walker and a clear never meet, since no binding leaves while the
walker runs and a pending command waits for the first marker. The minimum
reset lengths of section 2.4 cover these registers like the rest.

17.8 Scan and clock gating
--------------------------

All 454 new flops are scan flops. The ECO puts them at the tails of the
chains of their clock, between each chain's last frozen flop and its
scan-out gate: the 452 clk flops in 14 groups of at most 33, one per clk
chain, and the two ring_clk flops one on each ring_clk chain. No frozen flop
then takes its scan input from an added one, whose clock branch can arrive
earlier than a frozen gated clock. The block keeps 16 chains, 14 on clk and
2 on ring_clk. The 4 new
clock gates are dhr_clock_gate cells with ``scan_en`` as their test enable.
The scan shift check and the four-state check run on the ECO netlist with
the new chain lengths.

17.9 Area and timing
--------------------

The added cells are listed below by module, as the ECO's edit list builds
them from the patched synthesis (run eco-10a), before clock, scan and
fan-out buffers and hold repair. Areas are those of the cells' LEF
outlines. The synthesis predates the registered removal of section 17.3,
which replaces the two mask_pop flops with four (leave_pending and
match_pending) and adds the sums of the head index and head pointer, so
dhr_rebind now has 416 flops and the block 454. The table is renewed from
the next edit list.

==============  =====  ===========  =====  ===========  ==========
Module          Flops  Clock gates  Other  Flops and    Total
                                    cells  gates (µm²)  (µm²)
==============  =====  ===========  =====  ===========  ==========
dhr_rebind      414    4            1,820  152.0        354.9
dhr_mask_write  34     0            158    12.4         27.9
dhr_config_cdc  4      0            13     1.5          2.6
total           452    4            1,991  165.8        385.3
==============  =====  ===========  =====  ===========  ==========

The valid bits with their set, clear and read logic take most of
dhr_rebind. The mask queues replace two arrays of 64 entries per lane,
which with their 128 clock gates and 64-to-1 reads had brought the same
estimate to 606.4 µm² and needed about 1,400 hold buffers on their writes
(run eco-9). Over the core of 151.2 x 302.4 µm the ECO raises utilization
from 52.8% by about 0.9 points. The cells of dhr_rebind are placed in the
band and in the rows beside the shadow macros, and no 5 µm tile of theirs
ends above the 90th percentile of the frozen placement's 10 µm tile
densities.

The mask reads stay in the pair-selection cycle, which ends at edge 5 and
carries the late leave decisions. Their inputs are flops (mask_head, the
read pointer, leave_pending, match_pending, the queue entries and the ROB
head copies behind the head markers), and their results reach only the 8 D
inputs of the clears, ANDed with go_older or go_younger, and match_pending.
A valid read in that cycle would be indexed by the head fields. In the
frozen netlist older_row and older_slot, the
shadow read address and the critical path of the block, settle about
1,135 ps after the clock edge, so a 256-to-1 read behind them cannot fit in
the 1,176 ps period. The valid reads are therefore made in the compare
cycle, and their result enters pair_changed through one OR beside the
old-value compare. They are not indexed by compare_stage and compare_slot,
whose flops already drive frozen logic through hold buffers on their nets
and reach the kept area only over a long wire. The entry registers of
section 17.4 load from the head fields at the same edge as the compare
register, and their D inputs add a decode and a multiplexer behind
older_stage, older_slot, younger_stage and younger_slot, which have 228 to
600 ps of setup slack at the compare register's D inputs in the frozen
netlist. The set decodes, the 256 D inputs of shadow_valid and the four
stage gate enables (room or the internal reset) also start at flops. An
earlier structure that applied the update at E, from the leave decisions
and the head fields, missed setup at SS by 77.3 ps at global route (Run
record: signoff-6, first full run since the fixes, section 8), so no part of
the update is made in the pair-selection cycle.

head_leave reaches one register per lane, leave_pending, with no logic but
the reset term before its D input. When the queues' read pointers, valid
bits and mask_head loaded from head_leave at the leave edge, they missed
setup at SS by up to 41.5 ps at global route (Run record: eco-10, the late
change's third attempt, section 3), with the queue about 85 µm from the
driver of head_leave. With the removal registered, head_leave crosses that
distance to one D input with no logic after it, and the run record of the
ECO lists its slack.

The lane hold adds one AND to lane_open, whose inputs are all flops
(bind_valid, the issue queue counts behind bind_ready, rob_count), and
mask_full is a flop beside expand. mask_pop, the AND of two flops of
dhr_rebind, crosses to expand in a cycle of its own. The worst
setup slack of these paths at global route is listed in the run record of
the ECO.

No pipeline stage is added to the path of a binding, so the hit latency of 7
cycles and the 32-cycle draw are unchanged. A flagged draw sends at most
every binding, which the 32-cycle figure already assumes. The ECO's own
sign-off checks its timing at SS and FF.

18. Protocol models
===================

18.1 Models and runs
--------------------

The miss, fill and heap-write protocol and the lookup and dedupe pipelines were
model-checked in Murphi before their RTL was written. The message model
(miss_protocol) treats a message that a state does not expect as an error. The
cycle model (pipeline) computes each edge from the registered state with all
tables of the lookup and dedupe pipelines and only the stalls and bypasses of
the plan. It runs as two halves, one for lookup and misses and one for dedupe
and emission, because the joined model was still growing after 15 minutes and
more than 5 million states.

The dedupe half models the shadow write queue as the RTL builds it (section
10.2) and the emitter of section 10.3. It runs twice from one source, once as
the frozen design and once with the late change of section 17. The late run
keeps the change's storage as built. Each lane has its mask write register,
its mask queue with write and read pointers, mask_head, leave_pending,
match_pending, and the count and mask_full of dhr_mask_write, and
pending_clear collects the ring clears. A flagged marker loads the mask
write register and raises its lane's count at its emission, and the queue
takes the entry at the next edge. The entry at the read pointer plus
mask_pop matches when it is valid, its index equals mask_head plus
leave_pending and the head binding is a marker. leave_pending and
match_pending load the leave and the match at every edge, and mask_pop is
their AND, not a register. At the next edge mask_head and the read pointer
load the two sums, and when mask_pop is set the entry at the read pointer
is cleared and the count falls. A write to that entry at the same edge wins
over the clear. The lane takes no binding while mask_full is set. The queue
has one entry per lane, the smallest depth that fills at the model's size,
so the hold is reached.

At E the clears update_older_clear and update_younger_clear load with the
compare register. In the compare cycle each binding reads its valid bit from
shadow_valid and the clears, and shadow_valid takes the pair's clears and
sets at the edge with room that releases the pair. The model reads the
pair's entries and compare_valid from its compare register, which loads the
same values as the RTL's own entry registers. A binding is in its ROB entry
from the edge after its emission, which is the edge that writes its mask. The
model fires the emission of an edge after the clock rule of that edge, so it
reads mask_full through a copy that holds the register's value from before
the edge, as expand reads it.

The frozen runs are built from the same source without the lines of the late
change, so their states are 246 bits wide against 356 bits in the late run.

``make model`` runs all four with Rumur outside CI. Each verifier is compiled
with -O2 -mcx16, runs on four threads, and fails on an error, a crash or a
time over 300 s. The runs are listed below.

================  ==========================================  ==========  ============
Run               Size                                        States      Time
================  ==========================================  ==========  ============
miss_protocol     2 MSHR entries, 2 lines in one set, 2       3,307,608   80 to 83 s
                  write ids, 2 lanes with 2 ROB entries, up
                  to 2 starts, L2 errors
pipeline, lookup  2 entries, 2 lines in two banks, 1 write    1,470,610   110 to 120 s
                  id, 2 ROB entries and an issue queue of 1
                  per lane, AR register with arready stalls,
                  one fill buffer
pipeline, dedupe  3 shadow slots in 2 stages (two rows of     3,678,048   130 to 145 s
                  one macro and one row of another), values
                  0 and 1, one write entry per macro, 2
                  credits
pipeline, late    as the dedupe run, with a valid bit per     3,199,176   186 to 201 s
                  slot and the pair's clear registers,
                  clears of stage 0 by rebind bit or ring
                  command, values held at 0, one ROB entry
                  and a mask queue of one entry per lane
================  ==========================================  ==========  ============

All four passed in every run. Two full runs of ``make model`` took 8 min 9 s
and 9 min 8 s with their compilation before the mask queue. With the queue,
one full run took 8 min 40 s with its compilation and a second 7 min 55 s
without it. With leave_pending and match_pending, the late run grew from
2,522,664 states in 137 to 142 s to the figures above, in a run of its own
and in a full run of 9 min 9 s with its compilation, and the first three
runs kept their states and times. About 70% of the dedupe and late runs'
time goes to the liveness check. The times were taken on a shared machine
with a load average of 9 to 15 on 15 cores, and of 4 to 7 for the last two
late runs.

18.2 Checks
-----------

Both models check ownership, data, order and deadlock.

* miss_protocol checks one entry per line, a line in at most one way, one read
  in flight per issued entry, the fill buffer owned by the filled entry, and
  waiter counts equal to the lookups that wait. An R beat for an entry that is
  not issued, a second AR for one arid and a drain at a zero count are errors.
  No torn, stale or other-line descriptor is delivered, and a cached line is
  always current. Every waiting lookup is eventually served.
* The lookup half checks the same invariants at each edge, and also that no
  ROB entry is written twice, no arid is issued twice, the overlap bit equals
  the pending range, and an issued entry under a pending write is marked for
  refetch.
* The dedupe half checks every compare against a sequential reference shadow,
  binding order into the compare, at most one read of a shadow macro per edge,
  and no read of a macro in the cycle that writes it. A binding is sent
  exactly when its value differs from the resource table or its valid bit is
  clear. The table holds the last value sent for every slot that has no update
  in flight, and the updates outstanding at the table never exceed the
  credits. Every binding leaves and the write queue drains. The clock rule is
  always enabled, so an edge that changes nothing while bindings wait is
  reported as a deadlock.
* The late run applies each clear in the sequential reference, binding by
  binding in draw order, with the mask that the marker took at its emission.
  The pipeline takes the mask from its lane's queue instead. The run checks
  that the valid bits, with the update of the pair in the compare register
  applied, equal the clears since each slot's last binding, that after a
  clear of a stage the first binding of each slot of that stage to leave is
  sent, and that mask_head plus leave_pending equals the ROB head. The send
  decision is checked at the edge that releases the pair, after any cycles
  of a credit stall.
* The late run checks the mask queues as listed below. An entry's index and
  mask are undefined while the entry is not valid, so a read of them fails.

  * No mask is written into a full queue. The entry that mask_pop clears
    at the same edge counts as free.
  * A marker at the head matches the entry at the read pointer plus
    mask_pop exactly when its mask is flagged, and the matched entry holds
    that marker's mask.
  * Every valid entry, apart from one that mask_pop clears at the next
    edge, belongs to a flagged marker still in flight in its lane, by ROB
    index and mask, so no entry is left behind by a marker that has left.
  * Every flagged marker in flight has its entry or its write in flight.
  * The count is never below the valid entries and the write in flight, and
    never above the queue depth.

  A hold that does not end shows as a deadlock or fails the check that every
  binding leaves.

18.3 What the models leave out
------------------------------

The models leave out the following.

* The design sizes (16 MSHR entries, 8 write ids, 64 ROB entries, issue queues
  of 4, 16 credits) and more than two starts in a run.
* The coupling of the two pipeline halves. Each half sees the ROB as a free
  environment. A deadlock across the ROB is argued rather than checked, since
  the drain needs no ROB space and dedupe waits only for heads and credits.
* Empty notification ranges, the data macro and ROB register-file reads, the
  clear walker, CONTROL.dedupe_enable, resets, changes of the configured
  credits and the credit-loop latency. L2 errors and the flush command are in
  the message model only.
* Fairness. Arbitration order is free in the message model, and the cycle
  model issues in lowest-index order. Liveness is checked as reachability.
* The tag write apart from the fill buffer, which the message model joins.
* In the late run, a second value and clears of stage 1. Its sends therefore
  come from clear valid bits alone, and the frozen run checks the values with
  every bit set. Commands for two stages that accumulate in pending_clear are
  not checked. The sizes tried and stopped are listed below.
* In the late run, a second ROB entry per lane and a mask queue of more than
  one entry. Its ROB and its queue have one entry per lane, the size at which
  the dedupe half reads the heads. mask_head therefore stays at 0, every
  index matches, and the pointers do not move. The read pointer plus
  mask_pop is the read pointer itself, and with one ROB entry no binding is
  at the head of a lane in the cycle after a leave of that lane, so the
  read of the next entry in that cycle is not reached. The hold stops a binding only in the two edges after
  a flagged marker leaves, before its count and mask_full have fallen, and
  a write and a clear of one queue at one edge, which four entries allow,
  are not reached. The write index, the step of mask_head, the index
  compare, the queue's head in the cycle after a leave and the hold against
  a second binding of the lane rest on the argument of section 17.3 and on
  the cases of section 18.5 whose removals were run with two ROB entries
  (E6 to E8, E12 to E15, E17, E21 and E22) or with two ROB entries and a
  queue of two entries (E18 and E19). The full run with two ROB entries
  was stopped, with no error in the states that it reached.
* The time from emission to the head. The model lets a binding leave from
  the second edge after its emission, and the RTL's first binding of a draw
  leaves at edge 5 at the earliest. The model's emission also sees the room
  that a leaving binding frees in the ROB at the edge at which it leaves,
  one edge before the RTL, while it reads mask_full as the RTL does.
* The command crossing. Markers are emitted one at a time, so two markers of
  one emission cycle are taken as the older followed by the younger, which is
  the order of section 17.3.
* The entry registers of the valid bits. The model reads the pair's entries
  and compare_valid from its compare register, so a load of those registers
  that differs from the compare register's is not checked.

The late run sizes below were tried and stopped, each still growing. The
first three were measured with the earlier storage of one mask per ROB entry,
the fourth with the mask queue before the leave was registered, and the last
with leave_pending and match_pending.

====================================================  ===========  =======
Late run size tried                                   States seen  Time
====================================================  ===========  =======
clears of stages 0 and 1                              12,900,000   150 s
values 0 and 1                                        15,280,000   150 s
values 0 and 1, clears of stages 0 and 1              16,060,000   150 s
two ROB entries per lane, queue of one entry          15,680,000   237 s
two ROB entries per lane, queue of one entry,         15,680,000   240 s
registered leave
====================================================  ===========  =======

The model takes the read data of a shadow macro to hold from a read until the
next read of that macro, through writes and idle cycles, as the project's
macro model does. The RTL depends on this. A compare register held by a
credit stall keeps reading the macro output while its own value is written to
that macro from the queue. With read data that follows a write, the frozen run
fails on a stale compare in 13 steps. The kit ships only a black-box view of
the macro, so nothing in the kit confirms the assumption.

18.4 Counterexample against the plan
------------------------------------

The plan marked an entry for refetch from its issue until its line was
written to the cache. The message model found, in six steps, an old line
served after a start.

1. A lookup of line X misses and allocates an entry with one waiter.
2. The read returns, and the fill buffer holds X.
3. The tag write is done, and the waiter has not yet drained.
4. A start covering X flushes the cache. The entry gets its overlap bit but no
   refetch mark, and the fill buffer stays valid.
5. A new lookup of X matches the fill buffer and receives the old line.

The fix is rule 5 of section 9. A start marks an entry from the load of its
AR registers until it is freed, and a start that meets the line in the fill
buffer drops the buffer whether or not the cache write is done. The hazard run
covers the case. It starts a write on X 0 to 15 cycles after X returns with
16 waiters, during their drain, and looks X up again after the start.

18.5 Rules decided with the models
----------------------------------

Each rule below was confirmed by removing it from the passing model. The
rules are stated in the sections given, and the covering run is named. The
counterexample of every case is a testbench case.

.. list-table::
   :header-rows: 1
   :widths: 6 40 12 42

   * - Case
     - Rule
     - Section
     - Covered by
   * - L1
     - A start on the allocation edge enters the new entry's overlap vector.
     - 9, rule 2
     - hazard, a start swept over each cycle of a miss
   * - L2
     - An end on the allocation edge is taken out of the new vector.
     - 9, rule 2
     - hazard, an end three cycles after the start
   * - L3
     - An entry loaded into the AR registers on the start's edge is marked
       for refetch.
     - 9, rule 4
     - hazard with ``l2_arready`` high. The case with ``l2_arready`` held
       low is not covered yet.
   * - L4
     - The flush wins over the fill's valid-bit write.
     - 9, rule 1
     - hazard
   * - L5
     - The counterexample of section 18.4.
     - 9, rule 5
     - hazard
   * - L6
     - The waiter count rises at the merge edge, and the entry is freed only
       at a zero count.
     - 8.3
     - misses, a second lookup on the other lane at each distance from 0 to
       29 cycles. The sweep on the same lane is not covered yet.
   * - L7
     - The cache write is done before the free. The model passes without it.
       The fill writer takes its bank ahead of the lanes, so its write cannot
       be held off.
     - 8.3
     - misses
   * - D1
     - The younger of a same-slot pair compares with the older's value.
     - 10.2
     - order, same-slot pairs
   * - D2
     - A binding takes the value queued for its row, which a binding on its
       slot loaded one edge earlier.
     - 10.2
     - order, slot 0 of every stage
   * - D3
     - A pair whose reads need one macro is split.
     - 10.2
     - order, nonconforming
   * - D4
     - next_lane flips after a binding leaves alone.
     - 10.1
     - order, odd-sized draws
   * - D5
     - A binding whose macro holds a queued write to another row does not
       leave in that cycle.
     - 10.2
     - order, case D5: binding 1 of a draw changes slot 0 of stage 0, and
       binding 2, unchanged on slot 0 of stage 1, meets its queued write
   * - D6
     - A queued write goes to its macro in the next cycle, whatever waits to
       read it. A write that waits for the reads deadlocks against a read
       that waits for the write.
     - 10.2
     - nonconforming, case D6: sixteen bindings on shadow macro 0 in
       sixteen rows, each read waiting for the write before it
   * - D7
     - An update that waits for a credit holds the port registers, and no
       pair is taken while it waits.
     - 10.3
     - credits, case D7: every binding changes slot 9, with two credits and
       with one, and a table latency of six cycles
   * - D8
     - The younger update is sent with the older only when two credits are
       available.
     - 10.3
     - credits, case D8: pairs of changed bindings with three credits and a
       table latency of six cycles
   * - E1
     - A marker's clear comes before its own binding's set.
     - 17.4, rule 4
     - late, case model_rules: a flagged draw that binds slot 7 alone, then
       slot 7 unchanged
   * - E2
     - The younger reads its valid bit after the older's clear.
     - 17.4, rule 4
     - late, case model_rules: the marker the older of its pair, and the
       younger unchanged on slot 8
   * - E3
     - The younger of a same-slot pair reads its valid bit after the older's
       set.
     - 17.4, rule 4
     - late, case model_rules: slot 7 twice in one pair after a clear, with
       one value from lines in both banks
   * - E4
     - shadow_valid takes the pair's update only at the edge that releases
       the pair, so a credit stall holds the bits that the compare cycle
       reads.
     - 17.4, rule 3
     - late, case credit_hold: a flagged draw on six slots of stage 0 with
       two credits and a table latency of six cycles, whose third pair waits
       in the compare register while the second waits for a credit
   * - E5
     - A marker's mask is written before the marker reaches the head.
     - 17.3
     - late, case consecutive (Q6): the first flagged marker after an idle
       block, sent seven edges after its header
   * - E6
     - mask_head takes a step at the edge after each head_leave of its lane
       (leave_pending).
     - 17.3
     - late, case head_index: a flagged two-binding draw right behind an
       unflagged one, after unflagged draws in both lanes
   * - E7
     - A mask is written with its own binding's ROB index.
     - 17.3
     - late, case both_lanes (Q8): as lane 1 reopens, a flagged marker in
       lane 0 emitted as the younger of a cycle whose older is in lane 1
   * - E8
     - A lane takes no binding while its mask_full is set.
     - 17.3
     - late, case queue_full (Q1)
   * - E9
     - The count falls at the edge after the leave, with the clear of the
       entry (mask_pop). Only the check of the count against the valid
       entries fails without the lag. head_leave reaches only
       leave_pending, so the count cannot fall earlier, and the lag
       lengthens a hold by one cycle.
     - 17.3
     - late, case full_arrival (Q7), which checks the edge of the fifth
       flagged marker's first update
   * - E10
     - An entry matches only while its valid bit is set.
     - 17.3
     - late, case reset_queue (Q4)
   * - E11
     - An entry is cleared, and the read pointer steps past it, only at the
       edge after its marker leaves (leave_pending with match_pending).
     - 17.3
     - late, case held_marker: a flagged marker on slot 0 of stage 0 that
       waits at its head for the queued writes of slot 0 of stages 0 and 1
   * - E12
     - The count falls on mask_pop, the AND of leave_pending and
       match_pending, not on match_pending alone.
     - 17.3
     - late, case held_marker: the lane of that marker then filled behind a
       held miss, with exactly twelve headers before the release
   * - E13
     - The count rises at the emission edge, not at the queue write.
     - 17.3
     - late, case full_arrival (Q7)
   * - E14
     - An entry matches only when its index equals the lane's head index.
     - 17.3
     - late, case head_index
   * - E15
     - mask_full takes the count after the edge, with that edge's emission.
     - 17.3
     - late, case full_arrival (Q7)
   * - E16
     - The count falls after each removal, so the hold ends.
     - 17.3
     - late, case queue_full (Q1)
   * - E17
     - The match reads the lane's head index as mask_head plus
       leave_pending.
     - 17.3
     - late, case consecutive (Q6), whose second marker of a lane loses
       its mask without the pending step
   * - E18
     - The match and the head marker's mask read the entry at the read
       pointer plus mask_pop.
     - 17.3
     - late, case consecutive (Q6), as for E17
   * - E19
     - At the edge after the leave, the clear takes the entry at the read
       pointer, the one that matched, not the entry at the queue's head.
     - 17.3
     - late, case lone_leave: a flagged draw on slot 0 of stages 0 and 1,
       whose marker leaves alone, and a flagged one-binding draw on the
       marker's slot and line one to three edges behind it, in each lane
   * - E20
     - A write to an entry at the edge of its clear wins over the clear. The
       model passes without it. A write reaches that entry only when the
       queue holds four entries with a fifth write in flight, which the
       count prevents.
     - 17.3
     - no counterexample, so no testbench case applies
   * - E21
     - A core reset clears leave_pending and match_pending.
     - 17.7
     - late, case reset_leave (Q9)
   * - E22
     - A leave clears an entry only when the entry matched in the leave's
       cycle (match_pending).
     - 17.3
     - late, case plain_leave: an unflagged binding on slot 0 of stage 0
       that leaves alone, and a flagged marker of its lane on slot 0 of
       stage 1 behind a binding of the other lane on that slot, whose mask
       is written from three edges before that leave to two edges after it
   * - Q1
     - A lane takes no binding while four flagged markers of the lane are in
       flight, so the fifth flagged marker of the lane waits.
     - 17.3
     - late, case queue_full: a held one-binding miss in lane 0, four flagged
       one-binding draws in lane 0 and unflagged ones in lane 1. Exactly
       twelve headers transfer before the release. 32 flagged one-binding
       draws follow.
   * - Q2
     - Flagged markers of one lane are queued in a row, and two markers
       emitted in one cycle each take their own mask.
     - 17.3
     - late, case same_lane: 32 flagged two-binding draws on hits, whose
       first updates span at least 42 cycles, and six pairs of flagged
       one-binding draws with different masks, emitted together as lane 0
       reopens.
   * - Q3
     - A ring clear waits in pending_clear for the next emitted marker, and a
       marker that the hold keeps back does not take it.
     - 17.3
     - late, case ring_wait: a clear of each stage followed by 200 idle
       cycles, and a clear of stage 2 written while lane 0 is held.
   * - Q4
     - A core reset drops the queue entries, the counts and a mask write in
       flight, and no stale mask applies after it.
     - 17.7
     - late, case reset_queue: ten core resets swept over the emissions of
       flagged markers behind a held miss, each followed at once by zero-line
       draws on ROB entry 0 of both lanes.
   * - Q5
     - An image that arrives while a lane is held waits for the end of the
       draw that the hold splits.
     - 12.3, 17.3
     - late, case config_held: a two-binding draw split by the hold of lane 0
       while ROOT_SIG[0] and ROOT_SIG[1] move to slot 6.
   * - Q6
     - Flagged markers of one lane leave the head in consecutive cycles. Each
       is matched in the cycle after the leave of the one before, through
       the pending step of mask_head and the read pointer.
     - 7, 17.3
     - late, case consecutive: runs of two to four flagged two-binding draws
       on hits in each lane after an idle block, whose first updates are
       sampled one edge apart.
   * - Q7
     - A fifth flagged marker that arrives at the intake as the oldest of
       four leaves is emitted two edges after that leave, or at its own edge
       1 when that is later.
     - 7, 17.3
     - late, case full_arrival: four flagged two-binding draws on hits in
       each lane, the fifth header swept from the edge before the oldest
       marker's leave to two edges after it, and six flagged draws behind.
   * - Q8
     - Flagged markers of both lanes leave the head in one pair, each with
       its own mask.
     - 10.1, 17.3
     - late, case both_lanes: two flagged one-binding draws emitted together
       as lane 0 or lane 1 reopens after a hold, whose first updates are
       sampled at one edge, and a probe draw for the stages of their masks.
   * - Q9
     - A core reset whose first edge follows a flagged marker's leave drops
       the pending step with the queue, so the first flagged draw after the
       reset finds its mask.
     - 17.7
     - late, case reset_leave: four core resets with flagged markers of both
       lanes in flight and a draw of five beats in transfer, swept from the
       cycle before the first marker's leave to two cycles after it, each
       followed at once by zero-line draws on ROB entry 0 of both lanes and
       a flagged zero draw.

Cases D5 to D8 were found on the queue as built and E1 to E22 on the late
change. Cases D5 to D8 and E1 to E3 are directed cases of the run named,
whose expected updates come from the reference model like those of the rest
of the run. Cases E1 to E3 are vectors of the late run, generated with the
model's late_change option and played by the late change's testbench after a
core reset. Cases E4, E6, E11, E12, E14, E19 and E22 are directed cases of
the late run, written from their counterexamples, and the faults of E5, E7,
E9, E13 and E15 are caught by cases Q6 to Q8. The faults of E8, E10 and E16
are caught by cases Q1 and Q4. All are listed at the end of this section.
The faults of E17, E18 and E21 are caught by cases Q6 and Q9. E20 has no
counterexample. Cases Q1 to Q5 were written from sections 12.3, 17.3 and
17.7 for the mask queues, and Q6 to Q9 from sections 7, 10, 12.3 and 17 for
the pending step of mask_head and the read pointer. None of them was found with the models, and all are checked
against the late run's own reference like the other late cases.

Cases E6 to E8, E12 to E15, E17, E21 and E22 were run with a second ROB
entry per lane, which E6, E7, E14 and E17 need. Cases E18 and E19 need a
second entry in the queue as well, and were run with two of each. Those
sizes give their counterexamples within seconds, although the full run with
two ROB entries was stopped, still growing. The removals of D1 to E5 were
run before the leave was registered (section 17.3) and were not repeated,
and those of E6 to E22 were run on the model with leave_pending and
match_pending. The check of the dedupe half that each removal trips is
listed below, with the length of its counterexample in rule firings.

=====  ======================================================  =====
Case   Check that fails                                        Steps
=====  ======================================================  =====
D1     shadow compare used a stale value                       4
D2     shadow compare used a stale value                       5
D3     two reads of one shadow macro                           3
D4     binding left out of order                               4
D5     shadow macro read and written in one cycle              4
D6     deadlock                                                7
D7     resource table holds the last sent value                9
D8     credits respected                                       6
E1     valid bits follow the clears                            4
E2     first binding of a cleared slot dropped                 5
E3     send decision differs from the table and the valid bit  5
E4     first binding of a cleared slot dropped                 14
E5     head marker finds its own mask                          1
E6     mask_head follows the ROB head                          4
E7     head marker finds its own mask                          6
=====  ======================================================  =====

The removals of cases E8 to E22 are listed below. The first check is the one
that fails with every check of the run. The second is the one that fails
when the checks of the mask queues (section 18.2) and of mask_head are left
out, with the count widened and each entry's index and mask kept through
its clear, as the RTL's flops keep them (from zero at the start). It is
what the ports show.

=====  ===  =====  ======================================  =====  ===============================  =====
Case   ROB  Queue  Check that fails                        Steps  Without the queue checks         Steps
=====  ===  =====  ======================================  =====  ===============================  =====
E8     2    1      count within the queue depth            4      valid bits follow the clears     7
E9     1    1      count never below the entries and the   3      none, the run passes             none
                   write in flight
E10    1    1      head marker finds its own mask          2      valid bits follow the clears     9
E11    1    1      every flagged marker in flight is       4      valid bits follow the clears     6
                   queued
E12    2    1      count never below the entries and the   5      valid bits follow the clears     13
                   write in flight
E13    2    1      count never below the entries and the   1      valid bits follow the clears     7
                   write in flight
E14    2    1      head marker finds its own mask          6      valid bits follow the clears     8
E15    2    1      count within the queue depth            4      valid bits follow the clears     7
E16    1    1      deadlock                                6      deadlock                         6
E17    2    1      head marker finds its own mask          5      valid bits follow the clears     6
E18    2    2      head marker finds its own mask          5      valid bits follow the clears     6
E19    2    2      no queue entry left behind by a marker  3      valid bits follow the clears     7
E20    1    1      none, the full run passes               none   none                             none
E21    2    1      mask_head follows the ROB head          0      valid bits follow the clears     3
E22    2    1      count never below the entries and the   4      valid bits follow the clears     7
                   write in flight
=====  ===  =====  ======================================  =====  ===============================  =====

The removals of cases E1 to E22 that fail were run on one thread, so their
counterexamples are the shortest. The break of E4 needs a credit stall. A
marker that clears stage 0 and the first binding of slot 1 of stage 0 after
it take both credits. A second marker that clears stage 0 then waits in the
port registers, while the next binding of slot 1 enters the compare register
alone. With shadow_valid enabled at every edge, the slot's own set lands
during the stall, and its first binding after the clear reads a set bit and
is dropped at the release.

The break of E9 lowers the count at the leave edge, one edge before the
entry is cleared, so the count is below the valid entries for one cycle.
Without the queue checks it passes, with 5,493,908 states in 374 s on two
threads, and the full run of E20 passes with the 3,199,176 states of the
late run in 238 s on two threads. The break of E21 starts the run from every value of
leave_pending and match_pending, and with leave_pending set it fails in the
start state, before any rule fires.

The counterexamples of the queue cases without the queue checks are listed
below in the order of their rule firings. Slot 0 and slot 1 are slots of
stage 0, and a flagged marker clears stage 0.

* E8, E13 and E15 (7 steps each). A flagged marker on slot 0 enters lane 0,
  and its mask is written. A binding on slot 0 of stage 1 enters lane 1
  and a second flagged marker, on slot 0 of stage 1, enters lane 0 behind
  the first. The first marker leaves alone, and at that edge the second
  marker's write replaces its entry, which is still valid. The clear of the
  next edge then takes the second marker's mask. The lane 1 binding waits
  one edge for the queued write of slot 0 to another row of its macro, and
  the pair then leaves with no match for the second marker, so its clear
  is lost.
* E10 (9 steps). A flagged marker on slot 0 enters lane 0, leaves, and is
  sent. One edge later a binding on slot 0 enters lane 1 and an unflagged
  marker on slot 1 enters lane 0. They leave as a pair, and the marker
  matches the entry that the flagged marker left behind. Its clear takes
  slot 0, which the older binding of the pair had just set.
* E11 (6 steps). A binding on slot 0 enters lane 0 and a flagged marker on
  slot 0 of stage 1 enters lane 1. The binding leaves alone, and the marker
  is held at its head for one edge by the queued write of slot 0. Its entry
  is cleared at that edge, and it leaves at the next with no mask.
* E12 (13 steps). A binding on slot 0 enters lane 0. A binding on slot 0
  of stage 1 enters lane 1, and a flagged marker on slot 0 enters lane 0
  behind the first binding. The first binding leaves alone. The marker then
  waits at its head for three edges, behind the lane 1 binding, which waits
  for the queued write of slot 0 to another row of its macro, then because
  the pair would read one macro twice, and then for the queued write of the
  lane 1 binding. match_pending is set at each, so the count falls below
  zero while the entry is still valid. A second flagged marker then enters
  lane 0 without a hold. The first marker leaves at the edge that writes
  the second marker's mask over its entry, and the clear of the next edge
  takes that mask, so the second marker's clear is lost.
* E14 (8 steps). An unflagged marker on slot 0 of stage 1 waits at the head
  of lane 1 for the queued write of slot 0, with a flagged marker on slot 0
  behind it. The unflagged marker matches the entry of the flagged marker,
  and its leave clears stage 0 one binding early.
* E16 (6 steps). A flagged marker on slot 0 of stage 1 enters lane 0 and a
  binding on slot 0 of stage 1 enters lane 1. Both leave as a pair and are
  released. The next binding goes to lane 0, which stays held with its count
  at one, so a ring clear is the only input left.
* E17 (6 steps). An unflagged binding on slot 0 enters lane 0. A binding on
  slot 0 enters lane 1, and a flagged marker on slot 0 enters lane 0 with
  ROB index 1. The first binding leaves alone, and in the next cycle the
  marker leaves with the lane 1 binding. mask_head has not yet taken its
  step, so the entry's index does not match it, and the clear is lost.
* E18 (6 steps). A flagged marker on slot 0 enters lane 0. A binding on
  slot 0 enters lane 1, and a second flagged marker, on slot 1, enters
  lane 0, so the queue holds two entries. The first marker leaves alone. In
  the next cycle the second marker leaves with the lane 1 binding. It reads
  the first marker's entry at the read pointer, which is cleared only at
  the end of that cycle, and finds no match.
* E19 (7 steps). A flagged marker on slot 0 enters lane 0. A binding on
  slot 0 of stage 1 enters lane 1, and a second flagged marker, on slot 0
  of stage 1, enters lane 0. The first marker leaves alone, and the clear
  at the next edge takes the second marker's entry at the queue's head,
  leaving the first marker's entry behind. The second marker then leaves
  with the lane 1 binding with no match.
* E21 (3 steps). leave_pending of lane 0 starts set. A flagged marker on
  slot 0 enters lane 0, and at the edge that writes its entry with index 0,
  mask_head steps to 1. The marker leaves with no match.
* E22 (7 steps). An unflagged binding on slot 0 enters lane 0. A binding on
  slot 0 of stage 1 enters lane 1, and a flagged marker on slot 0 of stage
  1 enters lane 0 behind the first binding. The first binding leaves alone
  at the edge that writes the marker's entry. With mask_pop taken from
  leave_pending alone, the next edge clears that entry, and the marker
  leaves with the lane 1 binding with no mask.

With detection of stuck states only, the break of D6 is found instead by the
liveness check that every binding leaves, after the whole space of 6,005,088
states is explored in 287 s.

Each of the cases D5 to E3, run alone, fails on a copy of the RTL from which
its rule is removed, with the result at the ports listed below.

=====  ================================================  =========================================
Case   Rule removed in the RTL                           Testbench result
=====  ================================================  =========================================
D5     the older leaves over a queued write to another   binding 2 sent with its unchanged value,
       row of its macro                                  compared with the macro's previous read
D6     a queued write waits while the older binding      no update after the first binding, the
       waits for its macro                               case stalls
D7     a pair is taken while an update waits for a       the waiting update is replaced by the
       credit                                            next pair, and updates are lost
D8     the younger is sent with one credit               two updates with two of three credits out
E1     a marker's clear follows its own binding's set    slot 7 sent again by the unflagged draw
E2     the younger reads its bit before the older's      slot 8 not sent after the flag
       clear
E3     the younger reads its bit before the older's      the younger of the pair on slot 7 sent
       set
=====  ================================================  =========================================

Each of the cases Q1 to Q5 fails on a copy of the patched RTL with a fault
in the mask queues, as listed below. The faults of E16, E8 and E10 are in
the second, third and eighth rows.

=====  ================================================  =========================================
Case   Fault in the RTL                                  Testbench result
=====  ================================================  =========================================
Q1     the queue counted full at five entries            14 headers behind the miss, and masks
                                                         applied to the wrong markers
Q1     mask_pop not fed back to the count                draw_ready low for 20000 cycles
Q1     the hold applied to the other lane                11 headers behind the miss
Q2     the younger marker takes the older's header bits  the younger of a pair sent with the
                                                         older's mask
Q3     pending_clear not held                            the draw after 200 idle cycles sends
                                                         nothing
Q3     a held marker takes the pending clear             stage 2 not sent by the probe draw
Q4     queue valid bits not reset                        a zero binding sent after the reset
Q4     a match without the valid bit                     zero bindings sent, others missing
Q4     the flagged-marker count not reset                draw_ready low for 20000 cycles
Q5     the image applied while the lane is held          the split draw's second binding sent on
                                                         slot 6
=====  ================================================  =========================================

Each of the cases Q6 to Q9 and of the directed cases of E4 to E22 fails on
a copy of the patched RTL with a fault in the mask queues or the valid bits,
as listed below, when its case runs alone. The result is the first error
that the run reports. The faults of E5, E9, E13, E15 and E7 are in the third
to sixth and the eighth rows.

=====  ================================================  =========================================
Case   Fault in the RTL                                  Testbench result
=====  ================================================  =========================================
Q6     the match reads mask_head without the pending     the second flagged marker of a run in
       step                                              lane 0 not sent, and the lane stalls
Q6     the match reads the read pointer without the      the second flagged marker of a run in
       pending removal                                   lane 0 not sent, and the lane stalls
Q6     the queue write made four edges late              the first flagged marker after an idle
                                                         block not sent
Q7     mask_pop taken from head_leave and the match at   the fifth flagged marker, header one edge
       the leave edge                                    before the leave, sent one edge early
Q7     the count raised at the queue write               the same marker sent two edges early
Q7     mask_full taken from the count before the edge    the same marker sent two edges early
Q8     the younger's clear taken from the older's mask   the unflagged younger of a pair on one
                                                         slot sent with the older's clear
Q8     the younger marker written with the older's ROB   stage 2 not sent by the probe draw after
       index                                             the hold of lane 1, then the lanes stall
Q9     leave_pending and match_pending held through the  the flagged zero draw after the reset
       reset                                             not sent, and the lane stalls
E4     shadow_valid enabled at every edge                the third pair of the flagged draw not
                                                         sent after the credit stall
E6     mask_head advanced only by a removal              the flagged marker behind the unflagged
                                                         draw not sent
E11    an entry removed by its match alone               the held flagged marker not sent
E12    mask_pop taken from the match                     a flagged marker behind the held miss not
                                                         sent, and 13 headers behind the miss
E14    a match without the index compare                 the unflagged marker ahead of the flagged
                                                         draw sent with its mask
E19    the clear after a leave taken at the read         the second flagged marker, on the first
       pointer plus mask_pop                             marker's slot and line, not sent
E22    mask_pop taken from leave_pending alone           draw_ready low for 20000 cycles before
                                                         the first trial's draws are taken
=====  ================================================  =========================================

The faults were switched on one at a time in a single scratch copy of the
patched RTL, each by its own simulator option.

The fault of E22 does not show at the ports as the lost mask of its
counterexample. Every leave then lowers the 3-bit flagged-marker count, so
the count of a lane wraps at its first unflagged leave after a reset and
reads four after the fourth, and mask_full holds the lane with no flagged
marker in flight. Case plain_leave fails in this way after its warm-up
draws, before the first binding of its first trial is taken, as the
model's first check (the count against the entries) fails.
Cases held_marker and rebind_source also fail on the faults of E19 and E22.

The RTL settles some rules of the lookup half differently, as listed below.
The differences are safe by the arguments given in sections 8 and 9, but the
models were not run on them.

* Free. The model frees an entry at the edge whose count, after that edge's
  writes, is zero. The RTL frees it one edge later, from the registered count.
* Fill-buffer match. The model serves a lookup that matches the fill buffer
  at once. The RTL merges it into the filled entry and drains it from the
  buffer.
* No free entry. The model holds a missing lookup at its compare. The RTL
  grants no lookup while fewer than four entries are free.
* Free and start on one edge. The model drops the fill buffer. The RTL frees
  the entry, which has no waiter, and the flush clears its line.
* Waiter count. The model lowers the count at the ROB write. The RTL lowers it
  when the waiter enters the lane result register.
