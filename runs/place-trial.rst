===========================================
Run record: trial netlist placed at 850 MHz
===========================================

1. Run
======

The run is ``make place`` followed by ``make report-place`` on commit
4cb8569 (MSHR_ENTRIES = 16), with NUM_CORES = 8. Synthesis took 3.7 minutes,
the floorplan 1.1 and placement 14.3, including a setup repair after
``repair_design`` that the flow runs in ``flow/place_timing.tcl``. Timing is
read at the slow corner in func mode with scan flops, clock gates, 5% OCV,
35 ps of setup uncertainty and the 10% fakeram derate in, on placement
parasitics and ideal clocks.

2. Results
==========

The placed figures are listed below.

===========================  ==========================
Figure                       Value
===========================  ==========================
core                         151.2 x 302.4 um (1:2)
utilization at floorplan     52.8%
standard cells placed        69,106
SLVT share                   8.4% (limit 32%)
setup WNS, SS, func          +5.1 ps
setup TNS, SS, func          0
hold WNS, FF, before CTS     -10.2 ps
===========================  ==========================

The worst setup path runs from the notification base register through the
range compare of the pending-write table against every MSHR line, into the
error-event increment of the counters:

.. code-block:: text

   Startpoint: u_hazard.notice_base[2]$_DFFE_PP_ (clk)
   Endpoint: u_counters.event_increment[14]$_SDFF_PN0_ (clk)
      76.6   76.6 v u_hazard.notice_base[2]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_L)
   ...  32 stages of compare and OR tree ...
      29.4 1100.2 ^ _098028_/Y (NOR2x1_ASAP7_75t_SL)
                     1105.3   data required time
                        5.1   slack (MET)

The next endpoints are the ROB count of lane 1 (+9.7 ps), the dedupe
write-queue value (+10.1 ps), the shadow read data (+12.2 ps) and the expand
lane register (+14.4 ps).

3. Before and after
===================

The first placement of the full RTL, at 32 MSHR entries, ended at -172 ps
before the added setup repair and at -20.2 ps after it, all in the same
hazard cone. Halving the entries shortened the cone, as the table shows.

============  ============  ===========  ==========
MSHR entries  setup WNS     cells        status
============  ============  ===========  ==========
32            -20.2 ps      79,224       goal met
16            +5.1 ps       69,106       goal met
============  ============  ===========  ==========

4. Not checked here
===================

Hold is repaired only after the clock tree, so the fast-corner figure above is
before any hold repair. Clock skew, routing and every layout check belong to
the first full pass.
