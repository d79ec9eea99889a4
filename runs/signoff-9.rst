=====================
Run record: signoff-9
=====================

1. Run
======

The synthesis, floorplan, placement and tree of signoff-8 (copied; their
inputs are the same by checksum), then global route and detailed route at
commit 20b2e6a in a clone of main, at 8 threads: global route 54 min
(0 overflow), detailed route 53 min at a peak of 32.9 GB (34,988
violations after the first pass, 0 at the end). A first detailed route
was stopped by the kernel's out-of-memory killer 9 minutes in, while
signoff-8's sign-off run shared the machine, and was started again. The
threshold swaps, the finishing steps, ``signoff run`` and the own checks
then ran at commit f2d3b83 (``make signoff SIGNOFF_ECO=0``), whose flow
files are those of 20b2e6a for every stage up to detailed route, so make
redid only the swaps and what follows.

Against signoff-8 the run has one change in the flow before the swaps:

- after global route's repairs, each SRAM clock buffer whose lead on the
  mean flop arrival exceeds 60 ps on global-route parasitics is hooked to
  the register tree net that brings the lead to about 50 ps, in two passes
  (``::port_clock_bound_macros``), before the port step and the second hold
  repair. Global route read leads of up to 100.6 ps (shadow set 1) and
  84.7 ps (the register file ``reorder[0].u_rob.data_slice[0]``); the
  first pass moved 12 buffers, the second 4, and the leads then read 20.4
  to 73.2 ps there, since each move also reroutes the tree nets it leaves
  and joins. The port step moved 2 clock gates, and the hold repair put in
  748 buffers for 630 endpoints (worst hold at global route -15.9 to
  +7.7 ps). Setup at global route went from -24.1 to -19.2 ps.

2. Threshold swaps
==================

The flow's extraction of the routed database read setup +15.61 ps at SS
and hold -2.35 ps at FF. ``flow/vt_swap.tcl`` put five clock gates of the
miss tracker's fill buffer (u_miss_tracker.u_buffer_gate.u_cell_split1307,
1312 to 1315) and one register leaf buffer (clkbuf_leaf_16_clk_regs) in
SLVT, which took hold at FF to +0.32 ps; setup stayed at +15.61 ps. The
stage gave the same six swaps at both commits that ran it (6f3664c, in a
first sign-off run of the same routed database, and f2d3b83).

3. Result
=========

.. code-block:: text

   SIGNOFF PASS thames_dhr: 29 passed; not applicable: frozen, antenna,
                rebuilt, levels, faults
   slack     42 of 42 items: setup at SS +15.6 ps, hold at FF +0.3 ps
   ir        VDD 2.33% (16.3 mV), VSS 2.07% (14.5 mV), at the way 0 and 1 tag macros
   drc       100 of 496 windows; lvs, routing, equiv, rtl, gatesim, power
             (125.16 mW), clocks, electrical, record and the rest pass

The first sign-off run of this routed database (flow at 6f3664c) failed
only on the three pending hold rows, under which nothing failed any more;
they were removed (commit f2d3b83).

=====================  ================  ================  ================
Figure                 signoff-7         signoff-8         signoff-9
=====================  ================  ================  ================
Setup at SS (ps)       +2.1              -1.2              +15.6
Hold at FF (ps)        -22.3, 49 ends    -1.4, 5 ends      +0.3
Hold at SS and TT      miss              met               met
Port registers, SS     -37.5 to +28.2     -37.7 to +27.2     -33.4 to +23.6
SRAM clock lead, SS    3.8 to 94.8       4.5 to 94.1       13.1 to 70.9
Routing, DRC, LVS      pass              pass              pass
=====================  ================  ================  ================

signoff-8's figures are its first sign-off run, before the swaps.

4. DRC windows
==============

The command's drc check was run twice more on the final database, with
``--only drc`` and seeds 2 and 3, each with its own folder. Both passed
(77,491 and 78,661 markers in the 19 rules that stock blocks break too,
not judged), each on 100 windows. Of the 300 window cuts of the three
draws, 283 differ byte for byte, so about 283 of the die's 496 windows are
now checked, if one window is always cut to the same bytes.

5. Own checks
=============

=====================  ======  ==============================================
Check                  Result  Figure
=====================  ======  ==============================================
check-scan             pass    16 of 16 chains shift
check-xprop            pass    10 control outputs known over 1,119 cycles
check-vt               pass    SLVT 7.9% of 84,601 cells
check-floorplan        pass    0 failures
check-clocks, SS       pass    port registers -33.4 to +23.6 ps
check-clocks, FF       pass    port registers -22.4 to +15.7 ps
=====================  ======  ==============================================

The clock report's SRAM section at SS puts the block's worst setup path
(+15.6 ps) on the register file ``reorder[0].u_rob.data_slice[1]`` read
address (lead 30.0 ps). ``data_slice[0]``, the worst of signoff-7 and -8,
now leads by 34.0 ps and keeps +29.4 ps. Shadow sets 1 and 3 still lead by
70.9 and 70.4 ps, with +53.6 and +22.9 ps of setup into them.

``make views`` on the final database wrote and read back every view (GDS,
LEF abstract, netlist, SPEF and Liberty at SS, TT and FF, SDC of both
modes), each corner in a session of its own. Its read-back timed func mode
at SS from the views at +15.6 ps of setup.

The command was run a second time on the same database with ``--record``
(its own --out) to renew runs/signoff.csv. It ended SIGNOFF PASS, 28
passed, with ``record`` not applicable to a recording run.

The layout picture is runs/signoff-9-layout.png (``make image-final``).

6. Worst paths and drop maps
============================

Excerpts of the command's reports (timing/func/SS/setup.rpt and
timing/func/FF/hold.rpt of the run), the clock tree and most gates left
out:

.. code-block:: text

   setup, func, SS                                   ns
   reorder[1].u_rob.head_copy[1].value[0] CLK    0.3273   (leaf clkbuf_leaf_174_clk_regs)
     ... 31 gates, 3 of them hold buffers ...
   reorder[0].u_rob.data_slice[1].u_regfile.u_macro/raddr_in[1]
                                   arrival       1.3577
   capture rclk via macro_clkbuf_1 (hung on clknet_4_9_0_clk) 1.4583
   uncertainty -0.0350, library setup -0.0500, required 1.3733
   slack                                         0.0156 (MET)

   hold, func, FF
   u_miss_tracker.response_data[32] CLK          0.1938   (u_capture_gate.u_cell_split1351, LVT)
   QN -> hold32750 (BUFx2) -> _070331_ (INVx1) -> fill_buffer[32] D
                                   arrival       0.2603
   capture CLK via u_buffer_gate.u_cell_split1307 (SLVT after the swaps) 0.2570
   uncertainty +0.0080, reconvergence -0.0108, library hold +0.0058,
   required 0.2600
   slack                                         0.0003 (MET)

The drop maps of the run's IR check (5 um tiles, ``make map-drop``) are
runs/signoff-9-drop-vdd.png and runs/signoff-9-drop-vss.png. The worst
instance on VDD is the way 0 tag macro at (26.971, 100.32) um, as in
signoff-6; the other darker tiles of the VDD map lie over the ROB register
files in the centre.
