====================
Thames-DHR Interface
====================

1. Ports
========

The block ``thames_dhr`` has the ports listed below. A port's clock is the one
that samples or launches it, and bus ports are numbered from bit 0.

===============  ===  =====  ========  ============================================
Port             Dir  Width  Clock     Description
===============  ===  =====  ========  ============================================
clk              in   1                core clock, 1176 ps
rst_n            in   1      async     core reset, active low
draw_valid       in   1      clk       draw beat valid
draw_data        in   128    clk       draw beat, format in Thames-DHR
                                       Specification, section 5
draw_ready       out  1      clk       intake can take a beat
ring_clk         in   1                ring clock, 5 ns
ring_rst_n       in   1      async     ring reset, active low
ring_in_valid    in   1      ring_clk  ring word valid
ring_in_data     in   32     ring_clk  ring word
ring_out_valid   out  1      ring_clk  forwarded word valid
ring_out_data    out  32     ring_clk  forwarded word
l2_arvalid       out  1      clk       read address valid
l2_araddr        out  40     clk       line address << 5, bits [4:0] zero
l2_arid          out  6      clk       MSHR entry number
l2_arlen         out  8      clk       constant 0, one beat
l2_arsize        out  3      clk       constant 5, 32 bytes
l2_arburst       out  2      clk       constant 1, INCR
l2_arready       in   1      clk       read address ready
l2_rvalid        in   1      clk       read data valid
l2_rdata         in   256    clk       descriptor, byte 0 in bits [7:0]
l2_rid           in   6      clk       entry number of the read
l2_rresp         in   2      clk       2 (SLVERR) and 3 (DECERR) are errors
l2_rlast         in   1      clk       driven 1, ignored
l2_rready        out  1      clk       fill buffer can take a line
notify_valid     in   1      clk       notification valid
notify_start     in   1      clk       1 start of a heap write, 0 its end
notify_id        in   3      clk       write id, 0 to 7
notify_base      in   40     clk       first byte of the range
notify_bytes     in   20     clk       length of the range in bytes, 0 empty
notify_ready     out  1      clk       notification can be taken
update_valid     out  2      clk       bit k qualifies update k
update_stage     out  4      clk       stage, [1:0] update 0, [3:2] update 1
update_slot      out  12     clk       slot, [5:0] update 0, [11:6] update 1
update_data      out  512    clk       descriptor, [255:0] update 0,
                                       [511:256] update 1
update_credit    in   2      clk       each set bit returns one credit
test_mode        in   1      static    1 in shift mode
scan_en          in   1      static    1 in shift mode
scan_in          in   16     both      chain inputs, chains 0 to 13 on clk,
                                       14 and 15 on ring_clk
scan_out         out  16     both      chain outputs, 0 in func mode
===============  ===  =====  ========  ============================================

2. Timing
=========

Inputs are sampled at the rising edge of their clock, and outputs are launched
from flops at the rising edge. The external delays that the block assumes are
listed below, with the time that they leave inside the block. In shift mode
both clocks run at 10 ns.

=========================  ========  ===========  ============  ===============
Interface                  Clock     Input delay  Output delay  Inside block
=========================  ========  ===========  ============  ===============
draw intake                clk       530 ps       530 ps        646 ps
L2 read, notifications     clk       590 ps       590 ps        586 ps
updates, credit return     clk       765 ps       765 ps        411 ps
ring                       ring_clk  2.0 ns       2.0 ns        3.0 ns
scan, shift mode           both      4.0 ns       4.0 ns        6.0 ns
=========================  ========  ===========  ============  ===============

An input reaches its first flop through at most one level of logic, the load or
hold select of its handshake. Outputs come from flops, with only the reset gate
on valid and ready outputs and the ``scan_en`` gate on ``scan_out``. The clock
arrives at each port register within 58.8 ps of the mean arrival at all of
them. The SDC drives all inputs from ``BUFx4_ASAP7_75t_R`` and loads all
outputs with 4 fF.

3. Reset at the ports
=====================

The internal reset of a domain asserts when its pin falls and releases just
after the second rising edge that follows the pin's rise. The state of each
output in reset and after the release is listed below.

===============  ========  =================================================
Output           In reset  After the release
===============  ========  =================================================
draw_ready       0         1 once the shadow clear (64 cycles) is done and the
                           first image is applied, at the earliest after the
                           67th edge that follows the pin's rise
notify_ready     0         1 after the third edge that follows the pin's rise
l2_arvalid       0         1 when an entry issues
l2_rready        0         1 after the third edge that follows the pin's rise
update_valid     00        set per update
ring_out_valid   0         set per forwarded word
scan_out         0         0 in func mode
===============  ========  =================================================

Data outputs are defined only while their valid is high, and the constant AR
fields hold their values in all states. Transfers are taken as follows around
a reset.

* No port transfers at or before the edge at which the internal reset
  releases. A draw beat, notification or read beat offered in the first cycle
  after the pin rises waits for its ready, which rises as listed above.
* The ring node samples ``ring_in_valid`` from the third ring_clk edge after
  ``ring_rst_n`` rises. Words sampled earlier are dropped, and the first word
  sampled is taken as a packet header.
* ``update_credit`` is ignored in reset. The table shares ``rst_n`` and holds no
  update then.
* Minimum reset lengths are given in Thames-DHR Specification, section 2.4.

4. Handshakes
=============

4.1 Draw intake
---------------

A beat transfers at a rising edge of clk at which ``draw_valid`` and
``draw_ready`` are both high. The front end holds ``draw_valid`` and
``draw_data`` until the beat transfers. The first beat after the core reset,
and the first beat after the last beat of a draw, is a header. The number of
beats follows from the header's argument count (Thames-DHR Specification,
section 5.1), and beats need not be in consecutive cycles. ``draw_ready`` is
also low while the intake is full, while the shadow clear runs after a core
reset, and until the first image after a core reset is applied.

4.2 L2 read
-----------

The port is the AR and R channels of AXI4, with single-beat reads only.

* An AR request transfers at an edge with ``l2_arvalid`` and ``l2_arready``
  high. Its fields hold until then.
* Each read has ``arid`` equal to its MSHR entry, below MSHR_ENTRIES (16), and
  an ``arid`` has at most one read outstanding. Up to MSHR_ENTRIES reads are
  outstanding, and L2 may return them in any order.
* A beat transfers at an edge with ``l2_rvalid`` and ``l2_rready`` high.
  ``l2_rid`` names an outstanding read. ``l2_rlast`` is ignored.
* ``l2_rready`` is low for at least the cycle after each beat, so the port
  takes at most one beat every two cycles. It stays low longer while the
  fill buffer still holds the line of an earlier beat.
* A read whose line met a heap-write start while it was outstanding may be
  issued again with the same ``arid`` after its beat returns.
* ``l2_rresp`` of 2 or 3 delivers a zero descriptor, caches nothing, counts an
  error and sets STATUS.axi_error. Values 0 and 1 are taken as OKAY.
* The L2 port shares ``rst_n``, and no read outstanding at a core reset
  returns after it.

4.3 Heap-write notifications
----------------------------

A notification transfers at an edge with ``notify_valid`` and ``notify_ready``
high. The copy engine follows these rules.

* A start names an id with no open write, and an end names an open id. The
  range of an end is not used.
* The range [notify_base, notify_base + notify_bytes - 1] stays below 2^40.
  A start of zero bytes flushes the cache but holds no gather.
* An end is sent only when the write is complete in L2 for all reads that L2
  accepts after the end transfers.

4.4 Resource-table updates
--------------------------

An update is one cycle with ``update_valid[k]`` high and carries a stage, a
slot and a 256-bit descriptor. The port has no ready. Updates follow these
rules.

* Updates leave in binding order. When both are valid in one cycle, update 0
  is the older binding, and the table applies update 0 before update 1.
* A single update may appear on either port (``update_valid`` of 01 or 10).
* Each update uses one credit. Each set bit of ``update_credit`` in a cycle
  returns one, so up to two return per cycle.
* At each edge, the updates sent less the credits returned do not exceed the
  credits in force (CREDITS after reset, 16). The table does not return more
  credits than it holds updates.
* The shortest credit loop is three cycles. A credit sampled at edge c can pay
  for an update registered at edge c + 1 at the earliest.

5. Register ring
================

5.1 Words and packets
---------------------

The ring carries 32-bit words qualified by ``ring_in_valid``. A packet is a
header word followed by a data word, the next valid word after the header.
The header holds the fields below.

=========  ============  ======================================================
Bits       Field         Use
=========  ============  ======================================================
[31:30]    op            0 pass, 1 write, 2 read request, 3 read response
[29:24]    node id       0x0D for this node
[23:12]    reserved      forwarded unchanged
[11:2]     word address  register address [11:2]
[1:0]      ignored       forwarded unchanged
=========  ============  ======================================================

5.2 Forwarding
--------------

A word present on ``ring_in`` in a cycle is present on ``ring_out`` two cycles
later, and the node does not stall or drop words. Packets are handled as listed
below.

======================================  =======================================
Packet                                  Action
======================================  =======================================
write to 0x0D                           applied at its data word, forwarded
                                        unchanged
read request to 0x0D                    forwarded with op 3, data word replaced
                                        by the register value
other node id, op 0, op 3               forwarded unchanged
======================================  =======================================

A read that follows a write to the same register returns the written value.

6. Registers
============

6.1 Register map
----------------

The registers are listed below. Unmapped addresses read 0 and ignore writes,
and write-only registers read 0.

========  ============  ======  ==========  ===================================
Address   Name          Access  Reset       Fields
========  ============  ======  ==========  ===================================
0x000     ID            R       0x44485201  constant
0x004     CONTROL       RW      0x1         [0] dedupe_enable, 0 sends all
                                            bindings
0x008     HEAP_BASE_LO  RW      0           [31:5] heap base [31:5], [4:0]
                                            read 0
0x00C     HEAP_BASE_HI  RW      0           [7:0] heap base [39:32]
0x010     CREDITS       RW      16          [5:0] credits the table holds,
                                            1 to 63, 0 reads back 0 and is
                                            used as 1
0x014     STATUS        R       \-          bit fields in section 6.2
0x018     COMMAND       W       \-          [3:0] code, [5:4] stage, codes in
                                            section 6.3
0x01C     SNAPSHOT      W       \-          any write copies all counters
                                            into COUNTER
0x040+4r  ROOT_SIG[r]   RW      0           [13:0] root-signature entry r,
                                            r = 0 to 15
0x080+4c  COUNTER[c]    R       0           counter c at the last snapshot,
                                            c = 0 to 11
========  ============  ======  ==========  ===================================

Every bit outside the listed fields reads 0, and writes to it are ignored. A
write to CONTROL, HEAP_BASE_LO, HEAP_BASE_HI, CREDITS or a ROOT_SIG entry
marks the image dirty, and the whole image is then sent to the core. A
root-signature entry of 0 is one descriptor of stage 0 at slot 0.

6.2 STATUS
----------

The STATUS bits are listed below. After a ring reset config_busy reads 1 until
the default image has crossed, and bits 0 and 4 follow the core.

====  =============  ==========================================================
Bit   Name           Meaning
====  =============  ==========================================================
0     axi_error      sticky, set by an error response, cleared by command 3
                     and by the core reset
1     config_busy    image dirty or crossing
2     command_busy   command crossing, further commands ignored
3     snapshot_busy  snapshot crossing, further snapshot writes ignored
4     core_ready     core out of reset with an image applied
====  =============  ==========================================================

Bits 0 and 4 come from clk through a synchronizer and lag the core by up to
three ring_clk cycles. core_ready does not wait for the shadow clear, so it
may read 1 before ``draw_ready`` first rises after a core reset.

6.3 Commands
------------

A COMMAND write of code 1, 2 or 3 while command_busy is clear starts a
command. It sets command_busy, and its code and stage cross to clk. A write
of another code, or any write while command_busy is set, is ignored and does
not set command_busy. The codes are listed below.

=====  ==================  ====================================================
Code   Command             Action in clk
=====  ==================  ====================================================
1      cache flush         all lines invalid at one edge
2      shadow invalidate   reserved for the late change, ignored
3      clear axi_error     sticky bit cleared, unless an error response
                           sets it on the same edge
other  none                ignored on the ring side, does not cross
=====  ==================  ====================================================

6.4 Commands of the late change
-------------------------------

In the late change's configuration (thames_dhr_eco, Thames-DHR
Specification, section 17) code 2 is executed. Its action is listed below,
and the other codes are unchanged.

=====  ==================  ====================================================
Code   Command             Action in clk
=====  ==================  ====================================================
2      shadow invalidate   the valid bits of stage [5:4] are cleared at the
                           first draw marker emitted after the command reaches
                           clk, so the first binding of each slot of that
                           stage is sent from then on
=====  ==================  ====================================================

A draw header's rebind_all bit clears its stages in the same way at the
draw's own marker. Where code 2 or a rebind_all bit meets draws in flight,
the other stage bits or a reset, the outcomes are those of Thames-DHR
Specification, section 17.6, which add to the table of section 9 for that
configuration.

7. Counters
===========

The counters are 32 bits in clk, cleared by the core reset, and wrap. Each
rises by at most two per cycle, one edge after the edge at which its event is
seen at the ports (updates_sent, for example, one edge after the table samples
``update_valid``). The errors counter is the exception given in its row. Their
exact definitions are listed below.

===  ==================  ======================================================
c    Counter             Counts
===  ==================  ======================================================
0    draws               draw markers leaving the compare register for the
                         output registers, one per draw
1    lookups             bindings looked up, each once
2    hits                lookups served from the cache
3    misses              lookups that allocated an MSHR entry
4    merges              lookups that matched a busy MSHR entry, including an
                         entry whose line is in the fill buffer
5    gathers_held        entries whose overlap vector was nonzero at any time
                         since their allocation, counted once when freed
6    refetches           gathers loaded into the AR registers again after a
                         refetch drop
7    errors              read beats with ``l2_rresp`` of 2 or 3, dropped ones
                         included. A beat is counted, and sets axi_error, at
                         the edge at which ``l2_rready`` rises again after it,
                         and errors rises one edge later.
8    updates_sent        updates on the port, one per set bit of update_valid
9    updates_suppressed  bindings dropped by dedupe
10   credit_stalls       cycles in which a changed update waited in the output
                         registers for a credit
11   bank_conflicts      cycles in which a lane's request at the head of its
                         issue queue lost its bank to the other lane or to the
                         fill writer, per lane
===  ==================  ======================================================

A lookup and its outcome are counted at the same edge, so hits + misses +
merges equals lookups in each snapshot. When the block is idle,
updates_sent + updates_suppressed also equals lookups, and misses +
refetches equals the reads accepted on AR. A lookup held because fewer than
four MSHR entries are free is not a bank conflict.

8. Configuration and snapshots
==============================

The core takes a new image only between draws. All bindings of one draw use
one image, and a change of CREDITS is applied as the difference between new
and old, so updates already out stay counted. A draw whose header transfers
after config_busy has been read clear following a write uses that image or a
later one. Each image that the core applies equals the ring registers at one
instant and is not a mix of two.

A SNAPSHOT write copies all twelve counters at one clk edge, and the COUNTER
registers then take all twelve values together. snapshot_busy is set until
they have.

9. Requests that meet
=====================

The outcome wherever two requests meet on one address or resource is listed
below. Where the order is free, the allowed outcomes are given. Let the start
edge be the edge at which a start notification transfers, and the end edge
that of its matching end.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Case
     - Outcome
   * - Both lanes on one line
     - One line is in one bank, so the bank arbiter grants one lane at a time,
       and a priority bit that passes on each clash decides the order. If the
       first lookup misses, the second merges into its entry, which serves it
       from the fill buffer, or hits once the line is cached. One gather is
       issued.
   * - A lookup and a fill of one line
     - The lookup is served with the filled line, by a merge, the fill buffer
       or a hit. A second gather for a line in flight, in the fill buffer or in
       the cache is not issued, except a refetch.
   * - A notification and a gather of one line
     - A binding of a draw whose header transfers at or after the start edge,
       and whose line meets the range, receives data from a read accepted on
       AR after the end edge. A binding of a draw whose header transferred
       before the start edge receives the old or the new descriptor. Data
       read before the end edge is not cached after the start edge.
   * - A start and a fill on one edge
     - The line is not left valid.
   * - A cache flush command and lookups
     - Lookups after the flush edge miss the cache and merge into a busy
       entry or gather again. A valid bit that a fill sets on the flush edge
       is cleared, and one set later stays. Which lookups miss is free, and
       all descriptors equal L2 contents.
   * - A ring write and a draw
     - Applied only between draws. A draw whose header transferred before the
       write uses the old or the new image. A draw whose header transfers after
       config_busy is read clear uses the new one. Which draw first sees it is
       free between those two.
   * - A configuration write while config_busy
     - The register takes the write at once. The image in flight completes,
       and a further image with the write follows.
   * - A credit return and an emission in one cycle
     - Both count at that edge. The returned credit pays for an update one
       edge later at the earliest.
   * - CREDITS lowered with credits out
     - No update is sent until the updates outstanding are fewer than the new
       value.
   * - One slot twice in a pair
     - The younger binding is compared with the value that the older leaves.
       If both equal the shadow, neither is sent. If only the older differs and
       the younger equals it, the older alone is sent. Otherwise both changed
       ones are sent, update 0 being the older, and the table ends with the
       younger value.
   * - One slot in two pairs close together
     - The later compare sees the value that the earlier leaves, whether its
       shadow write is queued or already written.
   * - A ring read of a counter while the core is in reset
     - Returns the last snapshot. STATUS reads core_ready 0 and, once
       synchronized, axi_error 0.
   * - A SNAPSHOT write while the core is in reset
     - snapshot_busy stays set until the core serves the request after its
       release. The values are counts since the release.
   * - Two ring commands back to back
     - The second finds command_busy set and is ignored. The first is
       executed once.
   * - Two SNAPSHOT writes back to back
     - The second finds snapshot_busy set and is ignored.
   * - Core reset during a crossing
     - An image request found high after the release is served, otherwise the
       core asks for the image. An open command may be executed again, with
       the same result. An open snapshot completes with whole values, no
       earlier than fifteen clk cycles after the release.
   * - Ring reset during a crossing
     - A command is executed once if the core captured it, else not at all. An
       open snapshot is dropped and COUNTER reads 0. The default image is sent
       after the release and applied at the next draw boundary.
   * - Core reset during an AXI read or a draw
     - The read, the draw and the updates not yet sent are lost. L2, the copy
       engine and the resource table share ``rst_n``.
   * - Ring reset during a packet
     - The packet is dropped, and the first word after the release is taken as
       a header.
   * - An error response with merged waiters
     - All waiters of the entry receive the zero descriptor.
