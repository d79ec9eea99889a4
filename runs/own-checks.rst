===================================================
Run record: own checks seen to fail on a bad input
===================================================

Each check that the project writes was run once on an input made wrong on
purpose, in a build folder, and failed as it should. The bad inputs are not
kept in the repository.

1. Floorplan and scan check
===========================

``scripts/check_floorplan.py`` was run on a copy of the placed database of
run place-16 in which one ROB register file was turned R180 and the pin
``update_data[7]`` was moved to the west edge. It exited with status 1:

.. code-block:: text

   FAIL  reorder\[0\].u_rob.data_slice\[0\].u_regfile.u_macro orientation R180 is R0 or MY
   FAIL  reorder\[0\].u_rob.data_slice\[0\].u_regfile.u_macro at (37.422, 95.120) is on the placement grid
   FAIL  no cell inside a 5.0 um macro halo (1550 found, e.g. _060216_)
   FAIL  pin update_data[7] on the west edge at (0.04, 200.01)
   FAIL  every pin on its interface's edge
   FAIL check_floorplan: 6 failures

The sixth failure is the missing floorplan database beside the copy, which
the check also reads.

The scan-output part of the check follows any number of buffers from a
chain's output gate to its port since run signoff-8, whose hold repair
after global route put a second buffer there on four chains, which the
check then read as chains without a port. It was run on a copy of
signoff-8's final database in which the port ``scan_out[4]`` was moved to a
net of its own, and exited with status 1:

.. code-block:: text

   FAIL  chain 4: ends on [], not scan_out[4]
   FAIL  10919 of 11681 scan flops are in a chain
   FAIL check_floorplan: 3 failures

The third failure is again the missing floorplan database beside the copy.
On the unchanged database the check passed with 0 failures.

2. SLVT share
=============

``scripts/vt_share.py`` was run on a netlist of the stand-in design with its
cells swapped to SLVT. It exited with status 1:

.. code-block:: text

   FAIL vt_share: SLVT 55.2% of 39294 cells, limit 32%

3. Testbench
============

Checks of the testbench were seen to fail on broken copies of the RTL:
swapped update order (the stream check, in every run tried), an ignored
notification start (the heap-version check in run hazard), a dropped merge
(the counter identity hits + misses + merges = lookups), a merge turned into
an allocation (the second-gather assertion), ignored credits (the credit
assertion in run credits), the reset gate removed from draw_ready (the
in-reset check in run reset_core) and AR registers not held by l2_arready
(the AR stability check in run axi).

4. Protocol models
==================

Each rule of the Murphi models was removed in turn from the passing models,
and each removal gave a counterexample, except a free before the tag write,
which the message model cannot show because it ties the tag write to the fill
buffer. The specification's section on the protocol models lists them.

5. Scan shift simulation
========================

``make check-scan`` writes the netlist of a database, traces the 16 chains
and shifts a pattern through all of them in Icarus. On the placed database of
the first full pass it passed all 16 chains (749 flops on 13 of the clk
chains, 743 on the fourteenth, 508 and 507 on the two ring_clk chains), in
about 5 minutes. With ``SCAN_BREAK=1`` the scan inputs of two flops of chain 3
are swapped in a copy of the written netlist, so 250 flops form a closed loop
and the chain is 250 flops shorter. The check then exited with status 1:

.. code-block:: text

   chain  3  clk         749 flops  inverting      FAIL  740 of 1515 bits wrong from cycle 750, the pattern comes back after 499 cycles inverted
   scan shift: FAIL, chain 3: 740 of 1515 bits wrong from cycle 750, the pattern comes back after 499 cycles inverted, 15 of 16 chains pass

A copy of the database with one scan input disconnected failed in the chain
trace, before the simulation. The check has not yet been run on a routed
database, which adds clock and hold buffers to the trace.

6. Four-state check
===================

``make check-xprop`` resets both domains at the specification's minimum
length from an all-X state and checks in Icarus that the ten control outputs
are never X or Z, through idle cycles, ring accesses, a flush, a heap-write
notice and four short draws. ``make check-xprop XPROP_BREAK=1`` was run on a
copy of dhr_emitter, made in the build folder, whose pending flags have no
reset. The check failed at the first clk edge after the core reset released,
with exit status 1:

.. code-block:: text

   xprop: FAIL update_valid is x at 12.348 ns
   xprop: FAIL 1 unknown outputs at clk edge 8, 12.348 ns

On the unchanged RTL the target passes in about 1 s with
``xprop: 10 control outputs known over 1119 cycles``. The netlist option
passed on a netlist written from a placed database in 19 s, and in run
signoff-1 on the final netlist in 25 s.

7. Clock arrivals
=================

``scripts/clock_report.tcl`` (``make check-clocks``) was run at SS on the
final database of run signoff-2 with the window narrowed to 1% of the period
(11.8 ps), a bad limit on purpose, and failed with exit status 2:

.. code-block:: text

   clk: 10494 flops, insertion mean 311.5 ps, min 283.1, max 375.0, window 11.8 ps
     port registers 1055, offset from the mean -25.4 to +57.7 ps, skew 83.1 ps, outside the window 372
   FAIL: 372 port registers outside the window at slow

With the specification's 5% window the same database passes.

The comparison of every flop's arrival with another run's, which the late
change's sign-off uses against the frozen database, was run at SS on the
final database of run signoff-10 three times. The first run wrote the
arrivals. Compared with that file, the same database passed with no flop
moved. Compared with a copy in which one flop's late arrival was raised by
2.5 ps, a bad reference on purpose, it failed with exit status 1 from the
script:

.. code-block:: text

   Flops against bad_slow.txt: 11685 of 11685 in both, 1 moved by more than 1.0 ps, worst 2.50 ps at reorder[0].u_rob.bypass_data[18]$_DFF_P_/CLK
     reorder[0].u_rob.bypass_data[18]$_DFF_P_/CLK                             +2.50 ps
   FAIL: 0 port registers outside the window, 1 flops moved, at slow

8. Mask queue equivalence
=========================

``make eco-equiv-queue`` proves by k-induction that the patched dhr_rebind
gives the same send_all and mask_pop as the queues that remove at the leave
edge (eco/formal/dhr_rebind_leave_edge.v) in every cycle after a reset, and
passes in about 14 s. ``make eco-equiv-queue EQUIV_BREAK=1`` runs the proof
on a copy whose match reads the entry at read_pointer instead of
read_pointer plus mask_pop. Its base case failed at solver step 7, the
fourth clock edge, after two flagged markers of lane 1 had left in
consecutive cycles. The send_all check and the invariant on
update_older_clear failed, and make exited with status 2:

.. code-block:: text

   summary:   failed assertion rebind_queue_equiv._witness_.check_assert_rebind_queue_equiv_sv_269_1136 at rebind_queue_equiv.sv:269.13-269.80 step 7
   summary:   failed assertion rebind_queue_equiv._witness_.check_assert_rebind_queue_equiv_sv_285_1153 at rebind_queue_equiv.sv:285.13-285.60 step 7
   DONE (FAIL, rc=2)
   make eco-equiv-queue: no proof, see build/eco/formal/queue.log
