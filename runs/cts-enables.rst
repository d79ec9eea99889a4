===================================================
Run record: clock tree after the gate-enable change
===================================================

1. Run
======

The run is ``make place`` and ``make cts`` on the netlist of commit 6bc6194,
whose clock-gate enables come from flops (run ``cts-enables``). Placement gave
68,961 cells, SLVT 7.3%, and WNS +1.7 ps at SS with ideal clocks. The tree
stage took 21 minutes on 8 threads, of which setup repair took 12 and hold
repair 5.5.

2. Setup
========

The tree of the previous run (``cts-split``) left -87.6 ps at SS, all on ICG
enables that were computed late in the cycle. An ICG is clocked about one leaf
level before its flops, so its enable has less time than a flop's data input.
The worst four groups were changed in the RTL to load on a superset of the old
enable, taken from flops. The table below compares the two runs at SS after
the tree's repair.

==============================  ==========  ============
Figure                          cts-split   cts-enables
==============================  ==========  ============
Setup WNS (ps)                  -87.6       +0.03
Setup TNS (ps)                  -4,086      0
Failing endpoints after repair  126         0
Hold WNS, both corners (ps)     -0.5        -81.4
Hold buffers                    7,634       75
==============================  ==========  ============

3. Scan enable
==============

scan_en had stayed unbuffered through the tree (12,184 pins), because the
func SDC holds it by case analysis until ``flow/cts.tcl`` frees it. That hook
now runs the design repair after setup repair, which put 598 buffers on 12
nets, scan_en among them.

4. Hold
=======

Hold repair now stops at -81.4 ps with 75 buffers and RSZ-0064. It inserted
about 1,800 buffers in its first pass and then gave them back, since with
setup at +0.03 ps any extra load on a setup-critical driver is refused. The
misses are almost all scan inputs (179 SI pins and 6 D pins at FF in a separate timing run), the
worst from u_miss_tracker.pending_entry[192] to u_emitter.update_data[300],
which are neighbours on a chain but 125 ps apart in clock arrival:

.. code-block:: text

   u_emitter.update_data[300]$_DFF_P_/SI (SDFHx1_ASAP7_75t_L)  329.30  247.89  -81.42 (VIOLATED)
   u_emitter.update_data[339]$_DFF_P_/SI (SDFHx1_ASAP7_75t_L)  329.18  249.77  -79.41 (VIOLATED)
   u_lookup.lane_result[1].data[81]$_DFF_P_/SI (SDFHx1_ASAP7_75t_L)  291.84  263.56  -28.27 (VIOLATED)

The fix, not yet run, is a hold repair that may cost setup on the scan
inputs, followed by a short setup repair, or a setup margin on the first
setup repair that leaves hold repair some room.

5. Clocks
=========

``make check-clocks CLOCK_STAGE=cts`` passes at both corners. The SRAM lead,
however, has spread, from 9.5 to 32.6 ps in the previous run to 16.8 to
123.9 ps at SS here, so the lead correction of ``flow/cts.tcl`` does not
converge on this tree.

.. code-block:: text

   clk: 10494 flops, insertion mean 189.6 ps, min 156.3, max 204.5, window 58.8 ps
     port registers 1055, offset from the mean -33.3 to +14.6 ps, skew 48.0 ps, outside the window 0
     SRAM clock pins 28, ahead of the mean flop arrival by 16.8 to 123.9 ps (mean 50.3)
   clk: 10494 flops, insertion mean 111.5 ps, min 91.6, max 121.0, window 58.8 ps
     port registers 1055, offset from the mean -19.9 to +9.4 ps, skew 29.3 ps, outside the window 0

6. Global route
===============

``make grt`` on this tree routed 82,232 nets with no overflow in any layer
(M3 the fullest at 45.7% of its resource, M7 at 9.6%). With global-route
parasitics setup opened at -111.0 ps over 202 endpoints, mostly paths into
the shadow macro addresses and the emitter's credits, and the stage's setup
repair closed them to +0.21 ps. Hold repair then started at -100.1 ps over
1,903 endpoints, the scan inputs of section 4 among them, and had not ended
when this record was written, so the stage has no database yet.

.. code-block:: text

   M3             1126397        514600           45.69%             0 /  0 /  0
   Total          5365699       1589078           29.62%             0 /  0 /  0
       0* |       0 |       0 |        0 |      0 |     0 |    +0.0% | -110.999 |    -4851.3 |    -4203.4 |    202 | u_emitter.credits\[3\]$_SDFF_PN0_/D
    final |      12 |     603 |       93 |     22 |   100 |    +0.1% |    0.210 |    -2018.1 |        0.0 |      0 | u_dedupe.shadow_macro\[1\].u_shadow.u_macro/addr_in[0]
