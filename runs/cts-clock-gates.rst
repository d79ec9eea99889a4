=========================================================
Run record: clock tree with split gates and macro buffers
=========================================================

1. Run
======

The run is ``make cts`` on the netlist with 16 MSHR entries, after a fresh
``make place`` (WNS +0.2 ps at SS with ideal clocks, 68,963 cells, SLVT 7.7%).
The tree stage took 12.7 minutes on 8 threads: 40 seconds for the tree and
12 minutes for the hook ``flow/cts.tcl``, of which setup repair took 6.4 and
hold repair 2.9. Earlier trials of each fix ran on copies of the placed
database under the same settings, stopped after the tree, so that each change
of the hooks was judged in about three minutes.

2. Diagnosis
============

The stock tree stage repaired against port delays taken with ideal clocks and
stopped at -418 ps. Reading the SDC again after the tree removed that error,
and three faults of the tree itself then showed, one after the other.

The SRAM clock pins, first hung straight on nets of the register tree, came
up to 440 ps after the flops. Each pin loads its net with 25 fF, as much as
about 50 flops, and several macros chose the same upper net:

.. code-block:: text

   cts: u_lookup.way_macro\[2\].u_data.u_macro  clk  on clknet_leaf_0_clk  lead -441.6 ps
   worst slack max -402.80
   worst slack min -520.48

Each macro now gets a BUFx12 of its own beside its clock pins, fed from the
tree net nearby whose arrival gives the wanted lead, in up to four passes.

With the macros in place, every failing path ended on a clock gate enable.
The tree builder clocks a gate ahead of its registers by the delay of the
subtree below it, 300 ps at SS for the gate of 1,046 dedupe compare flops:

.. code-block:: text

   u_miss_tracker.u_buffer_gate.u_cell/ENA (ICGx1_ASAP7_75t_L) 1326.97 1583.97 -257.00 (VIOLATED)

Splitting the gates to 24 registers did not help, since the tree builder
still buffered every gated net, and ``repair_design`` then strung 584 buffers
in chains along the shared enable nets (240 ps on one path). The gates are
now cloned to one ICGx4 for each group of up to 16 neighbouring registers
(174 gates, 498 clones), the tree is built on the two clock port nets only,
so that each clone drives its registers directly, and the enable nets are
left to ``repair_timing``. Building the tree with ``-no_insertion_delay``
instead made the gated flops late and the enable paths worse (-361 ps before
repair), so it was dropped.

A macro lead of 50 ps at SS cost the paths out of the cache macros about
40 ps (WNS -152 ps after 370 iterations, against -111 ps), so the lead is
30 ps at SS, 18 ps at FF on average, and hold repair covers the rest of the
macros' input hold.

3. Results
==========

The figures after the tree stage are listed below, on placement parasitics
with propagated clocks and the SDC read again. Setup is at SS and hold at FF,
both in func mode with ``scan_en`` free, so that the shift paths get hold
repair.

===========================  ==============  ==============
Figure                       before repair   after repair
===========================  ==============  ==============
setup WNS                    -421.1 ps       -87.6 ps
setup TNS                    -81,853 ps      -4,086 ps
hold WNS (10 ps margin)      -127.1 ps       -0.5 ps
hold buffers                 0               7,634
area growth in repair        n/a             +2.2%
===========================  ==============  ==============

The clock figures below are from ``make check-clocks CLOCK_STAGE=cts``, with
the mean taken over all flops of each clock.

===================================  =================  =================
Figure                               SS                 FF
===================================  =================  =================
clk insertion, mean                  188.2 ps           110.7 ps
clk flop arrivals                    157.5 to 208.4 ps  92.2 to 123.2 ps
clk port registers (1,055) offset    -30.7 to +20.0 ps  -18.5 to +12.4 ps
ring_clk port registers (70) offset  -1.2 to +0.3 ps    -0.3 to +0.6 ps
SRAM clock lead, range               12.8 to 53.8 ps    9.5 to 32.6 ps
SRAM clock lead, mean                28.8 ps            18.5 ps
===================================  =================  =================

The same target with a window of 1% of the period fails, as it should, with
19 port registers outside 11.8 ps at SS and 16 at FF (exit status 2).

4. Open
=======

Setup repair stalls on the gate enables. The ten worst endpoints are the
enables of the miss-tracker fill buffer gate (-87.6 ps), the lane 1 ROB bypass
gate (-67 ps) and the dedupe compare gate (-65 ps). Their enable logic meets
the cycle only with ideal clocks, and a gate needs its enable about 53 ps
(ICGx4 setup) plus its own clock-to-output ahead of the flops that it clocks.
These enables must be computed earlier in the RTL, or those groups left
ungated. The lead of the SRAM clocks spreads over 41 ps, because few tree
nets pass near the macros.
