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
     - order, nonconforming, pipeline model (dedupe half, on a queue unlike
       the one built)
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
