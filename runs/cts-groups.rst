====================================================
Run record: clock-gate groups cut by span and count
====================================================

1. Run
======

The runs are ``make cts`` (run ``cts-groups``) and ``make grt`` (run
``grt-3``) on the placement of run ``place-16c`` (frozen netlist of commit
6bc6194), with the clock-gate grouping of ``flow/cts_pre.tcl`` changed as
below. The tree stage took 16 minutes on 8 threads and global route 22.

2. Cause
========

In run ``cts-enables`` hold repair stopped at -81.4 ps (-120.2 ps before
repair at FF). The worst path, u_miss_tracker.pending_entry[192] to the scan
input of u_emitter.update_data[300], was not a tree imbalance: the capture
flop hung on a gated net with 15 loads and 35 fF, unbuffered, whose last
wire had 249 ps of slew and 82 ps of delay at FF. The gate clones had been
cut by count alone, 16 registers a group, and a group of output registers
strung along the block's edge spanned the die. On the tree stage's database,
343 of the 672 gated nets were wider than 20 um in half perimeter, the
widest 92 um.

.. code-block:: text

     2    8.23    8.52   26.60  188.70 ^ clkbuf_3_4_0_clk/Y (BUFx12_ASAP7_75t_L)
    11   28.10   13.17   28.66  217.36 ^ clkbuf_4_9_0_clk/Y (BUFx12_ASAP7_75t_L)
     4   11.90   13.89   51.87  269.23 ^ clkbuf_leaf_16_clk/Y (BUFx12_ASAP7_75t_L)
    15   35.21   25.45   22.86  292.09 ^ u_emitter.u_port_gate.u_cell/GCLK (ICGx4_ASAP7_75t_L)
                249.17   81.83  373.92 ^ u_emitter.update_data[300]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
                               -120.16   slack (VIOLATED)

3. Change
=========

Each gate's registers are now halved along the longer side of their box until
a group holds at most 16 registers within 20 um of half perimeter. The gate
and each clone stand at their group's centre. 174 gates gave 1,227 clones,
and the widest group is 20.0 um.

4. Results
==========

==============================  ===========  ==========  =======
Figure                          cts-enables  cts-groups  grt-3
==============================  ===========  ==========  =======
Setup WNS at SS (ps)            +0.03        -29.9       +0.03
Setup TNS at SS (ps)            0            -43.1       0
Hold WNS, both corners (ps)     -81.4        +5.3        +10.0
Hold buffers                    75           7,199       +501
Overflow                        n/a          n/a         0
==============================  ===========  ==========  =======

After the tree the two setup misses are u_miss_tracker.mshr_room (-29.9 ps)
and free_count[5] (-10.8 ps), both from u_lookup.lane_line[13], an SDFHx1
whose QN drives 14.6 fF at 191 ps of slew (135 ps clock to output). The scan
flops are kept out of sizing by the flow's don't-use list, so the flop could
not be upsized; the repair on the routed database frees SDFHx2 to SDFHx4.
Global route opened setup at -123.8 ps over 671 endpoints (SRAM read
addresses of the ROB first) and its repair closed them to +0.03 ps; hold
repair added 501 buffers to reach the 10 ps margin.

Global route, congestion after repair (no overflow on any layer):

.. code-block:: text

   M2              852013        307213           36.06%             0 /  0 /  0
   M3             1126397        511619           45.42%             0 /  0 /  0
   M4              861945        226671           26.30%             0 /  0 /  0
   M5              984225        291860           29.65%             0 /  0 /  0
   M6              766684        168078           21.92%             0 /  0 /  0
   M7              773280         72640            9.39%             0 /  0 /  0
   Total          5364544       1578081           29.42%             0 /  0 /  0

5. Clocks
=========

``make check-clocks CLOCK_STAGE=cts`` passes at both corners. Its estimate on
a placed database now reads the platform's layer values, as the flow's own
stages do; before, M5 took the technology LEF's, and the report gave a mean
insertion of 204 ps at SS on this tree. The figures of run ``cts-enables``
were read that way and are low by about a third.

.. code-block:: text

   clk: 10494 flops, insertion mean 323.7 ps, min 293.5, max 370.9, window 58.8 ps
     port registers 1055, offset from the mean -22.4 to +46.0 ps, skew 68.4 ps, outside the window 0
     SRAM clock pins 28, ahead of the mean flop arrival by 38.6 to 77.5 ps (mean 62.5)
   clk: 10494 flops, insertion mean 192.8 ps, min 172.8, max 230.5, window 58.8 ps
     port registers 1055, offset from the mean -14.4 to +37.2 ps, skew 51.6 ps, outside the window 0
     SRAM clock pins 28, ahead of the mean flop arrival by 23.2 to 47.5 ps (mean 37.9)

The first block is SS, the second FF. The SRAM lead that the tree stage
reports with its own timing is 13.4 to 40.0 ps at SS.
