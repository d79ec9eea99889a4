========================
Thames-DHR Design Review
========================

1. Review of the plan
=====================

The plan was checked against the requirements before design work, in
independent readings for ordinary operation, for limits, errors and mode
changes, and for the budgets. Each finding was shown with a failing case, and
the plan was then fixed. The findings are listed below with the test or run
that covers each. Tests are runs of the testbench selected by ``+test=NAME``,
and the protocol and pipeline models are run by ``make model``.

.. list-table::
   :header-rows: 1
   :widths: 5 31 9 35 20

   * - Row
     - Failing case
     - Severity
     - Fix or reason
     - Covered by
   * - R1
     - A read and a shadow write meet in one macro at an argument boundary
       (stage 0 slots 0 to 2, then stage 1 from slot 0). Two one-binding
       arguments at slot 0 read macro 0 twice. A pair on one slot compares the
       younger with the stale value, leaving the table at the older value.
     - serious
     - Shadow write queue with bypass from queued writes, the younger of a
       same-slot pair compared with the older's value, and a one-cycle wait
       when two accesses need one macro.
     - order, nonconforming, pipeline model (dedupe half)
   * - R2
     - Counts 3, 3, 3, 55 with indices 0, 0, 1, 1 need one bank twice at pairs
       (2, 3) and (8, 9), taking 33 or 34 cycles. Counts 3, 5, 3, 5 with even
       indices put 40 bindings in one bank.
     - serious
     - Issue queues of four bindings per lane, so the lanes slip apart. The
       specification states the conforming root signatures.
     - workload, nonconforming. The case of counts 3, 3, 3, 55 is not covered
       yet.
   * - R3
     - Per-draw numbering put the last binding of a three-binding draw and
       the first binding of the next draw both on lane 0. The emitter paired
       the last binding with the next draw's second, which then left before
       that draw's first, and a shared slot left the table wrong.
     - serious
     - The binding count that picks the lane runs on across draws.
     - order
   * - R4
     - The drain wrote an entry's only waiter the edge after a merge landed,
       saw no waiter and freed the entry. The merged lookup hung or received
       the next line. A lookup between free and tag write gathered the line
       again into the other way.
     - serious
     - A waiter count that rises at the merge edge, and an entry that stays
       busy, with its line in the fill buffer, until the count is zero and the
       cache write is done.
     - misses, protocol model
   * - R5
     - With one ROB write port, a miss at the head of a long hit stream could
       not be written until the ROB filled, about 60 cycles per miss.
     - serious
     - The drain requests the lane arbiter and takes the lane's lookup slot,
       and a waiter at the head goes straight to the head stage.
     - misses
   * - R6
     - A miss allocated after a start, or on its edge, issued during the
       write. An end on the allocation edge left a bit that nothing cleared.
       A fill waiting for a bank grant cached data from before the write.
     - serious
     - Overlap vector computed at allocation with starts and ends on the same
       edge, refetch mark from issue with the fill buffer included, and the
       flush winning over a valid-bit set.
     - hazard, protocol model, pipeline model (lookup half)
   * - R7
     - A toggle handshake reset on the ring side alone gave a spurious toggle
       or none, so the core ran on defaults or the old image by history. Data
       changed under an open request. A credit reload with credits out let
       more updates out than the table holds.
     - serious
     - Four-phase handshake whose sides return to idle on their own reset,
       the core pulling the whole image after its reset, the ring pushing
       defaults after its reset, and credit changes applied as a difference.
     - reset_core, reset_ring, reset_both, credits
   * - R8
     - Clearing valid bits when a rebind-all header is parsed lets an older
       draw still in flight set them again, so the next draw drops bindings
       that must be sent.
     - serious
     - The draw marker travels with each binding to dedupe, the whole command
       crosses with its stage, and the late change consumes a queue of rebind
       masks in draw order.
     - order and the draws counter for the marker. The late change is not
       covered yet.
   * - R9
     - AR registers loaded from a registered copy of ``l2_arready`` issued
       entry 5 twice, and the second read returned into a reallocated entry.
     - serious
     - ``l2_arready`` drives the hold select of the AR registers directly.
     - axi
   * - R10
     - With a plain synchronizer, ``l2_arvalid``, ``update_valid`` and
       ``draw_ready`` stayed high for up to three cycles after ``rst_n``
       fell.
     - serious
     - The synchronizer asserts asynchronously and gates the valid and
       ready outputs.
     - reset_core, reset_ring
   * - R11
     - The locked ceiling of 100,000 cells is twice the estimate of 50,000.
     - not taken
     - The figure is a ceiling against a runaway synthesis. The size is set by
       MSHR_ENTRIES after the first synthesis and reported against 50,000.
     - cell count of each synthesis run
   * - R12
     - The early SRAM clock was credited to cycles 2 and 3, but paths that
       end at a macro input lose it.
     - minor
     - The specification states which paths gain and which lose.
     - not covered yet (sign-off timing at SS and FF has not run)
   * - R13
     - Two updates a cycle over the credit loop need twice its length in
       credits, so the table latency that 16 credits cover was not stated.
     - minor
     - The integration notes state the latency, five cycles over the
       three-cycle loop as built.
     - credits for the credit limit. Full rate at that latency is not
       covered yet.

2. Second review
================

The revised plan was reviewed again for the same kinds of fault. The cases
found and their outcomes are listed below.

.. list-table::
   :header-rows: 1
   :widths: 5 45 25 25

   * - Case
     - Failing case
     - Outcome
     - Covered by
   * - S1
     - A start met an entry that had cached its line and was still draining
       waiters. Later merges and the remaining waiters received the old line
       from the fill buffer.
     - Fixed in the plan. The refetch mark covers an entry until it is freed,
       and a start invalidates the fill buffer, so those waiters wait for the
       refetched line.
     - hazard
   * - S2
     - A core reset during an open ring request left both sides waiting for
       the other to go idle.
     - Fixed in the plan. Only the requester waits, and a responder serves a
       request that it finds high.
     - reset_core
   * - S3
     - Taking both lane heads together stranded the odd last binding of a
       draw, or let a younger binding leave first.
     - Fixed in the plan. The next-binding pointer lets the head holding the
       next binding leave alone and the other only as the younger.
     - order
   * - S4
     - A second ring command written while the first crossed was lost or
       corrupted the first.
     - Fixed in the plan. STATUS.command_busy is set while a command crosses,
       a write while it is set is ignored, and software polls it.
     - ring
   * - S5
     - A draw without bindings had no draw marker and put the late change's
       rebind masks out of step.
     - Fixed in the plan. Counts are encoded as count minus one, so every draw
       has a binding.
     - order, with a draw of one-descriptor arguments
   * - S6
     - Many small draws waiting behind a miss overflow the late change's
       rebind-mask queue.
     - Not built yet. The specification sizes the queue for all draws that
       can be in flight.
     - not covered yet

3. Review of the late change
============================

The late change (shadow-set invalidation) was reviewed on the specification
before its patch was written, by a reviewer who had no part in the change.
The review worked concrete cases through the specification's sections on
resets, the draw format, the hit pipeline, dedupe and the command register,
and checked the hooks against the frozen netlist. Each finding was shown with
a failing case. Two of the cases that the review was asked to work were found
sound: 144 one-binding draws behind a held miss, and a command written while
command_busy is set. The fixes are stated in section 17 of the specification.
The late_* entries below are cases of the ``late`` run, which the ECO's
testbench patch adds and which runs only on the patched copy of the sources
(``signoff/thames_dhr_eco.toml``). Each case fails on the frozen RTL and
passes on the patched RTL.

.. list-table::
   :header-rows: 1
   :widths: 5 31 9 35 20

   * - Row
     - Failing case
     - Severity
     - Fix as decided
     - Covered by
   * - LC-1
     - The header register loads when argument 0 is consumed, not when the
       marker is emitted. With an argument 0 of eight descriptors, draw 1
       took draw 0's bits and draw 2 cleared stage 0 instead of stage 1. A
       cycle that takes two one-binding draws skips the first header, and
       synthesis removed the register's rebind_all bits.
     - fault
     - The mask is taken at emission, from head_beat[23:20] for a marker in
       the older position and port_beat[23:20] for one in the younger
       position. The header register is not a source.
     - late_rebind_source
   * - LC-2
     - Lane 0's issue queue is full while lane 1 keeps being granted, so
       draw D + 1's marker is handed to the lookup before draw D's. A queue
       filled at the hand-off gives D the mask of D + 1.
     - fault
     - One 64 x 4 mask array per lane, indexed by ROB entry, written one edge
       after emission and read at the lane's ROB head through a copy of the
       head pointer. The ROBs keep draw order, and an entry is free at
       emission because a lane holds at most 64 bindings.
     - late_lane_slip, with the drain length swept from 4 to 12
   * - LC-3
     - The cycle of a clear and its order within a pair were not stated, and
       each first reading fails. A clear at the marker's edge misses the
       marker's own pair. The older's set wins over a younger marker's clear.
       A valid bit forwarded like the value suppresses the younger of a
       same-slot pair. A set at the macro write meets the next pair's clear.
     - fault
     - Valid bits are read in the compare cycle, where pair_changed ORs
       not-valid with compare_send_all, and set and cleared at the edge that
       releases the compare register, in the order older clear, older set,
       younger clear, younger set. The specification gives the equations.
     - late_pairs, with the marker in each pair position and the compare
       register held by a credit stall
   * - LC-4
     - Draw A of stage s waits behind a held miss with its marker emitted.
       A command 2 for s clears the bits at its capture, A's bindings set
       them again, and draw B, sent after command_busy reads 0, is
       suppressed. A pending register that a marker consumes on the
       command's edge, or that is loaded rather than ORed, loses a command.
     - fault
     - A 4-bit pending mask that each command 2 ORs into and that the older
       marker emitted next takes. A command on the same edge stays for the
       following marker.
     - late_ring_clear, with the capture swept from three cycles before to
       three after a marker's emission
   * - LC-5
     - A command 2 for stage 3 clears stage 0, or an unknown stage in a
       four-state run, because the netlist has no command_held[5:4] and no
       cmd_stage. The crossing constraints name only cmd_code, so new stage
       flops would be an unqualified path.
     - fault
     - The ECO adds back command_held[5:4] and cmd_stage, and its SDC
       exceptions and crossing entry name cmd_stage beside cmd_code.
     - late_ring_stage, and the crossing and timing checks of the ECO
       configuration
   * - LC-6
     - Expand emits two markers in one cycle when a one-binding draw ends in
       the older position, and a pair of two markers leaves at one edge. A
       queue with one push or one pop drops a mask or shifts every later
       draw by one.
     - fault
     - Settled by the per-lane arrays. The two markers of one cycle fall in
       different lanes, so each array needs one write and one read per
       cycle.
     - late_rebind_source, with one-binding draws taken and leaving two per
       cycle
   * - LC-7
     - From an all-unknown start the first draw after reset reads an unknown
       valid bit, and pair_changed is unknown. A core reset with 100 masks
       queued lets the next draw take a lost draw's mask. A clear served
       while the walker runs is overwritten if the walker sets the bits.
     - fault
     - rst_n sets every valid bit and clears the mask arrays, their head
       copies and the pending mask, and ring_rst_n leaves them. A command 2
       open at a core reset may run again, and it waits for the first marker
       after the walker.
     - late_reset_core, with a command captured in each of the first 70
       cycles after the release, and the four-state check on the ECO netlist
   * - LC-8
     - "The next draw sends every binding" leaves open whether a flag
       applies to its own draw, what a slot bound twice sends, and what
       happens to slots that the draw does not bind.
     - gap
     - The specification decides for the valid-bit reading, which keeps the
       architecture's wording. The flagged draw is the first to which its
       mask applies, a slot bound twice with one value is sent once, and
       unbound slots stay invalid until a later draw binds them.
     - late_pairs, with a slot bound twice and a later draw on slots that
       the flagged draw did not bind
   * - LC-9
     - The text named spare gates, rebind_all bits in the header register and
       a stage argument held in clk, none of which the frozen netlist has.
     - gap
     - The specification lists what the netlist keeps and each register that
       the ECO adds, with its width, clock, reset, gating and place.
     - text only, no run
   * - LC-10
     - The interface lists code 2 as ignored and gives no outcome for a
       command 2 against draws in flight, against a flag for the same stage,
       or open at a core reset.
     - gap
     - The specification states these outcomes for the ECO configuration.
       Thames-DHR Interface, section 6.4, gives code 2's action in the ECO
       configuration and refers to these outcomes.
     - late_ring_clear, late_reset_core
   * - LC-11
     - About 850 new flops and their clock gates had no chain, no test enable
       and no sign-off set-up, with the scan ports fixed at 16 chains.
     - gap
     - New clk flops join the nearest clk chains and the two ring_clk flops
       a ring_clk chain, 16 chains in all. The new gates take scan_en as test
       enable.
     - make check-scan and the four-state check on the ECO netlist
   * - LC-12
     - The area check assumed an empty kept area and 220 µm² of logic. The
       soft blockage admits frozen cells, and the queue's logic came to about
       350 µm².
     - remark
     - Recomputed from a synthesis of the added modules alone. With the
       valid reads in the compare cycle, dhr_rebind comes to about
       587 µm², above the 330 to 530 µm² of room in the kept area at 53%,
       so its cells need rows around the kept area. The ECO's placement
       must show the fit.
     - placement and sign-off of the ECO configuration
   * - LC-13
     - The valid read falls in the pair-selection cycle, where go_older and
       head_leave were already cut for timing.
     - remark
     - The valid reads moved from the pair-selection cycle to the compare
       cycle. In the frozen netlist older_row and older_slot settle about
       1,135 ps after the clock edge, so a 256-to-1 read behind them cannot
       fit. The reads are now indexed by one-hot entry registers that load
       with the compare register, and enter pair_changed through one OR, and
       the bits change when the compare register is released. go_older and
       go_younger reach only the D inputs of two 4-bit clears loaded with
       the compare register, head_leave those of the head copies, and the
       mask write is registered once beside expand. No stage is added.
     - timing at SS and FF of the ECO configuration, and hit_latency_cycles
       of the workload run on the ECO netlist
   * - LC-14
     - The queue of 144 entries was sized above the bound of 128 and is not a
       power of two.
     - remark
     - No queue. Each lane's array has one entry per ROB entry and cannot
       overflow. The arrays were later replaced by the mask queues of
       section 4, whose hold keeps them from overflowing.
     - late_backlog, 144 one-binding draws with cycling masks behind a held
       miss

4. Review of the mask queues
============================

The late change's rebind_mask arrays, 64 entries per lane, were replaced by
a queue of four flagged markers per lane with a hold of the lane while the
queue is full (Thames-DHR Specification, section 17.3). The changed
specification was reviewed against the requirements before the RTL was
written, independently of the change's design. The review worked the queue's limits
and mode changes through cycle by cycle (the fourth and fifth flagged marker
of a lane, two flagged markers of one lane in a row, flagged markers in both
lanes in one cycle, a ring clear with no marker for many cycles or meeting a
held lane, a pending configuration image, misses, credit stalls and resets)
and ran a small cycle model of emission and the queues, outside the
repository, over 300 seeds of 3,000 cycles in each of five mixes. No serious
fault was found. The findings are listed below.

.. list-table::
   :header-rows: 1
   :widths: 5 31 9 35 20

   * - Row
     - Failing case
     - Severity
     - Fix as decided
     - Covered by
   * - MQ-1
     - The text did not say which count mask_full loads. Loaded from the
       current count, four flagged two-binding draws of one lane behind a
       held miss let a fifth in, whose write replaced the first marker's
       entry, and the first marker's clear was lost.
     - minor
     - mask_full loads with mask_count, from the value that mask_count
       loads (section 17.3). The RTL was written that way.
     - late, case queue_full (Q1); model case E15
   * - MQ-2
     - The throughput text was inexact. On hits a flagged marker is counted
       for five edges, so flagged two-binding draws run at four in six
       cycles, and a held lane stops all of expand, not the lane's lookups.
     - minor
     - Section 17.3 states the rates and that the hold stops emission. The
       depth stays four, since a draw holds one marker and the 32-cycle
       draw, flagged or not, is unchanged.
     - late, case same_lane (Q2), and the late figures
       bench_late_flagged_draw_cycles and bench_late_hit_draw_cycles
   * - MQ-3
     - The reset table left out mask_write_index and mask_write_bits, and
       called the queue entries not read although they are compared in
       every cycle.
     - minor
     - Section 17.7 lists them, read only behind their valid bits.
     - late, case reset_queue (Q4)
   * - MQ-4
     - Section 17.9 still gave the arrays' area and timing, and named no
       figure for the paths through mask_full and mask_pop.
     - minor
     - Section 17.9 gives the queue's area from the ECO's edit list, and the
       run record of the ECO gives the slack of those paths at global route.
     - run eco-10
   * - MQ-5
     - Section 17.2 said every input of the added modules carries a frozen
       function, which emit0 and emit1 no longer do after the lane_open
       splice, and did not list lane_open among the kept signals.
     - minor
     - Section 17.2 lists lane_open and the splice. Nets carrying lane_open
       exist in the frozen netlist of run signoff-10, one per lane.
     - the ECO's edit list (eco_diff), and the equivalence check of the ECO
       netlist
   * - MQ-6
     - The protocol model, section 18 and the integration notes still
       described the arrays, and none of the queue's rules was modelled.
     - minor
     - The late Murphi run models the queues, the count with its lag of one
       edge after the leave and the hold (section 18.1). Each queue rule was
       removed from the model in turn (cases E8 to E16, and E17 to E22 for
       the registered removal of section 4.1).
     - make model, the late run


4.1 Registered removal
----------------------

The mask queues' read pointers, valid bits and mask_head loaded from
head_leave at the leave edge and missed setup at SS at global route (run
eco-10). The removal was then registered (Thames-DHR Specification, section
17.3). head_leave loads only leave_pending, the match of the cycle loads
match_pending, mask_pop is their AND, and the queue's own registers take the
step one edge later, while the match reads mask_head plus leave_pending and
the read pointer plus mask_pop. The change was reviewed against its claim
that the match, the head marker's mask and mask_pop are those of the
earlier structure in every cycle, before it was built.

The review worked through two flagged markers of one lane leaving in
consecutive cycles, a full queue whose head leaves as a flagged marker is
emitted or written, flagged markers leaving in both lanes at one edge, core
resets with leave_pending, match_pending or a mask write set, a write to
the entry being cleared, the wrap of mask_head at 64, scan and clock gating,
and the head marker and next_lane in the cycle after a leave. dhr_rebind
and dhr_mask_write were also simulated against the earlier dhr_rebind, with
a lane and dedupe model and a reference of the mask written for each
marker, outside the repository (an Icarus testbench, six mixes of 40 seeds of 20,000
cycles, with random resets, misses and credit stalls). No functional fault
was found. The earlier and the registered structure agreed in every cycle,
and three faults seeded into the registered structure were each caught
in every seed tried. A write to the entry being cleared was never reached,
since the flagged-marker count still covers that entry. ``make
eco-equiv-queue`` then proved the claim by k-induction on the two versions
of dhr_rebind, under the assumption, which the count holds, that no write
meets a queue of four entries (Run record: own checks, section 8). The
findings are listed below.

.. list-table::
   :header-rows: 1
   :widths: 5 31 9 35 20

   * - Row
     - Failing case
     - Severity
     - Fix as decided
     - Covered by
   * - MQ-7
     - leave_pending has no logic behind head_leave, but the queue sits
       about 85 µm from the driver of head_leave. In run eco-10 mask_head,
       with little more than the increment behind head_leave, was among the
       11 failing endpoints, so a leave_pending placed with the rest of the
       queue can still miss setup at SS.
     - remark
     - head_leave reaches leave_pending with no logic after it, so the
       wire alone stands between them (section 17.9). The match gains an
       increment and a 2-bit add on flop inputs only, ahead of go_older at
       the clears. Should the wire still miss, leave_pending is placed
       beside the driver of head_leave.
     - timing at SS of the ECO configuration, with the slack of
       head_leave to leave_pending and of the match to match_pending and
       the clears listed in the run record
   * - MQ-8
     - Section 17.4 said that head_leave reaches the D inputs of mask_head,
       and section 17.3 called mask_head a copy of the head pointer, which
       it is not in the cycle after a leave. The register table cleared an
       entry's valid bit at its removal.
     - minor
     - The text names leave_pending, says that mask_head follows the head
       pointer one edge late after a leave, and clears the valid bit at
       the edge after the removal.
     - text only, no run
   * - MQ-9
     - The flop counts still held two mask_pop flops. The registered
       removal has four flops in their place, so the ECO adds 454 flops, 452
       on clk, and the area table of section 17.9 predates it.
     - minor
     - Sections 17.2, 17.8 and 17.9 and the integration notes give 454
       flops. The area table is renewed from the next edit list.
     - the ECO's edit list (make eco-instances) and make check-scan on the ECO
       netlist
   * - MQ-10
     - Section 18 and case E9 described mask_pop as a register and the
       removal at the leave edge, which the late Murphi run still models
       and the RTL no longer builds.
     - minor
     - The late Murphi run models the registered removal as built
       (section 18.1), and its rules are removed from the model in turn as
       cases E17 to E22 (section 18.5).
     - make model, the late run, and the late run's cases queue_full and
       same_lane on the registered RTL
   * - MQ-11
     - The text gave the write's priority over the clear as if the two
       could meet. They cannot while the count covers the entry until the
       clear. Without the hold, the earlier structure absorbed a fifth
       write at the leave edge, while the registered one clears it one
       edge later.
     - remark
     - Section 17.3 states that no write meets the clear. The hold of
       section 17.3 stays the only guard against a fifth write, as it was.
     - late, case queue_full (Q1)
