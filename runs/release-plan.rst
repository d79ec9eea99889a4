=========================================
Plan of the release run
=========================================

The release run is one ``make signoff RECORD=1`` of both levels from a
fresh clone with build/ linked to a new, empty folder, at the flow's pinned
thread counts (8 for the frozen flow and the ECO's detailed route, 4 for
the ECO's other stages), with nothing else above a few GB beside its
detailed routes. Its wall time is estimated below from the stage times of
run signoff-10 (frozen level, logs of its first invocation) and of the
eco-11 runs (late change, runs/eco-11.rst). The command's runs and the own
checks are timed from run signoff-10's and eco-10d's.

=============================================  =======  ===========  ==========
Stage                                          Threads  Wall (min)   Run
=============================================  =======  ===========  ==========
synthesis                                      8        2.7          signoff-10
floorplan                                      8        1.1          signoff-10
placement                                      8        8.8          signoff-10
clock tree                                     8        22.9         signoff-10
global route and its repairs                   8        61.5         signoff-10
detailed route and fill                        8        60.5         signoff-10
extraction and threshold swaps                 4        10           eco-10d
finishing steps and GDS                        4        4.1          signoff-10
``signoff run signoff/thames_dhr.toml``        n/a      26           signoff-10
own checks of the frozen level                 4        10           signoff-10
ECO synthesis (``eco-synth``)                  4        2.9          eco-11
ECO database to global route (``eco-db``)      4        12.5         eco-11e
ECO detailed route (``eco-route``)             8        61.4         eco-11e
ECO threshold swaps (``eco-vtswap``)           4        10           eco-11e
ECO hold round (``eco-hold``)                  4 and 8  38           eco-11e
ECO finishing (``eco-finish``)                 4        6            eco-11e
``signoff run signoff/thames_dhr_eco.toml``    n/a      27           eco-11e
own checks of the ECO level                    4        15           eco-11e
total                                                   about 380
=============================================  =======  ===========  ==========

The total is about 6 hours 20 minutes, above the six hours that a session
allows for it. The two detailed routes and the frozen global route with its
repairs take three hours. The frozen stages are those that signoff-10
signed off, and any change to them changes the frozen database, so none is
cut for time. The global route's timing repair took 43 minutes of its 61.5
(2,603 s for the setup and hold repair at a 35 ps setup margin and 2% of
the instances in buffers), and the detailed routes' first two passes take
about 36 minutes each; both are the work that gives their results. The
stage that spends time without changing its result is the ECO's hold
round: for six buffers its detailed route walked the whole die for three
passes of about ten minutes each (0, 90, 58 and then 0 violations), since
the router reviews every routed net's region in its first passes. Routing
only the touched nets' regions, or the hold buffers' placement before the
ECO's own detailed route, would cut most of its 38 minutes; neither is
made yet, so the release run as planned needs a session to itself from
its first minute and ends within the session's eight hours only if
nothing else runs.

Changes made before the release run
===================================

Two changes cut the release's wall time without changing any stage's
result (commit 3db9cbc):

* ``make signoff`` runs the steps that share no file side by side. The ECO
  synthesis and database (15.4 min) run while the command judges the frozen
  level, the frozen own checks (10 min) run beside the ECO's route, and the
  ECO's own checks (15 min) beside the command's run of the ECO level. The
  ECO's detailed route starts only after the frozen run has ended, so no
  run of the command shares the machine with a detailed route.
* ``RELEASE=1`` was meant to give both sign-off runs the release bars
  (``--release``) beside ``--record``, so that no further run was needed.
  The command refuses the two together ("CI and releases compare figures
  with the record; write it in a run of your own"), which ended both of the
  release run's sign-off calls at once; the runs were then made by hand in
  the release clone (runs/release-1.0.rst). Since commit 66f31b2,
  ``RECORD=1 RELEASE=1`` runs each level twice, the release pass last.

With the first change, the plan's serial 380 minutes come to about 340
on the critical path (frozen flow 172, frozen run 26, ECO route 61, swaps
10, hold round 38, finishing 6, ECO run 27), and each release pass adds
about 27 minutes a level. The hold
round's route is not cut; it stays the largest time spent for a small
result.

What the release run took
=========================

Run release-1.0 (runs/release-1.0.rst) made every stage of both levels
and their own checks in 5 h 10 min, with its sign-off calls refused, and
a second ``make signoff RECORD=1`` in the same folder in a later session
remade no stage and ran both levels' ``--record`` runs and own checks in
1 h 1 min (frozen run 20.9 min, ECO run 26.7 min). The frozen level's
``--release`` run took 17.4 min more. Had the first invocation's sign-off
runs not been refused, they would have added about 15 minutes to its
critical path (the frozen run outlasts the ECO database beside it by about
5 minutes, and the ECO run its own checks by about 10), so one ``make
signoff RECORD=1`` from an empty folder comes to about 5 h 25 min; the
release passes of both levels would add about 45 minutes more, above the
six hours that a session allows.
