====
Runs
====

Each row is one run that reached the stage named, with its figures at the
slow corner in func mode. Hold is at the fast corner. A record of each run
that decided something is kept beside this table. Rows up to grt-3 read the
flow's own timer; signoff-1 reads the sign-off command on the extracted final
database, and repair-1 the flow's timer after its repair and before its
detailed route, which failed. Probe rows are analyses on signoff-1's
databases: drop-probe-1 gives no timing, and rc-correlation the estimate's
worst slack on signoff-1's global route with the fitted capacitance.
repair-3 reads the extraction of its routed result, and its DRC column the
command's routing, drc and lvs checks. run1 and signoff-3 were stopped in
the tree stage; their slack is the repair's last line against a 35 ps
margin. signoff-4 was stopped in the tree stage's hold repair; its setup
is the setup repair's last line and its hold the hold repair's, with a
10 ps margin. signoff-5 was stopped in global route's overflow iterations;
its figures are the tree stage's last. eco-dev's figures are those of
the ECO's added logic on a stand-in start, and its cells column counts the
instances that it added; eco-6 gives the same on signoff-6's final
database. cts-branch is the tree of signoff-4's placed database with one
port-register clock branch, before any repair, its hold at FF. repair-6
is the routed timing ECO round on signoff-6's routed database, read by the
command; its cells column counts the buffers that it added. signoff-7 was
finished without the routed round. signoff-8's figures are its first
sign-off run, before the threshold swaps. eco-full is a full detailed route
of the late change's placement on signoff-6's database, stopped after its
first pass; its DRC column is the router's violation count there.
signoff-9 is the signed-off run (SIGNOFF PASS). The eco-9 rows are the
second attempt at the late change, on signoff-9's final database; their
WNS and hold columns are those of the added logic's own endpoints at the
ECO's global route (eco-9a at its placement), the whole block's being in
runs/eco-9.rst, and eco-9g-route's DRC column is the router's count at 30%
of its first pass, where the kernel ended it; eco-9h's are those after its
repair, its global route unfinished. eco-9g-route-2 is eco-9g's full
route run again with the machine to itself; its DRC column is the count
after its third pass, where it was stopped for not converging. signoff-10
is one make signoff from a clean checkout. The eco-10 rows are the late
change's third attempt, on signoff-10's final database; like the eco-9
rows, their WNS and hold columns are the added logic's own endpoints at
the ECO's global route; eco-10d-route's DRC column is the router's count
at the end of its full detailed route, and eco-10d-signoff reads the
command's run on its final database (SIGNOFF FAIL); its cells column counts
every cell. The eco-11 rows close the third attempt on signoff-10's final
database; their WNS and hold columns are the added logic's own endpoints
at global route, read by a session of their own on the written database.
eco-11e-route's DRC column is the router's count at the end of its full
detailed route, and eco-11e-signoff reads the command's run on its final
database after the threshold swaps and the hold buffers. eco-11f is the
edit list of commit eeb583d, built and checked at global route only. The
release-1.0 rows are the release run of both levels from one clean clone
of commit 3db9cbc, read by the command's ``--record`` runs of its second
session; release-1.0-eco is the first route of eco-11f's edit list. The
eco-12 rows are held routes of the same edit list on a
rebuild of the frozen level; their DRC column is the router's count where
each was stopped (both for not converging, eco-12b also to land).
signoff-11 is a new run of the frozen flow from the fixed RTL, read by the
flow's extraction of its routed database before its threshold swaps, which
stopped with an error. signoff-12 is the frozen flow from the base RTL
with the configuration-apply fix made as an ECO; its figures are the
flow's extraction of the fixed and routed database, and its DRC column
the fix route's count at its end. Its sign-off run was stopped.
signoff-13 is one ``make signoff RECORD=1`` of both levels on
signoff-12's stage databases, read by the command's ``--record`` runs;
signoff-13-eco is its late change, whose cells column counts every cell.
signoff-13-held is the held route of policy signal in that run's first
start; its DRC column is the router's count after its last pass, before
the rule check of the spliced database (2,515).
signoff-14 is ``make signoff RECORD=1`` of both levels on signoff-13's
stage databases with a second hold round of the late change, read by the
command's ``--record`` runs of its third start; signoff-14-eco's cells
column counts every cell.
runs/history.rst keeps the README's earlier status and weaknesses.

runs/signoff.csv is generated by ``signoff run ... --record`` (``make
signoff RECORD=1``) and holds the main figures of the last run recorded.

=================  ========  =========  ========  =========  =========  =========  ==========  ================
Run                Stage     WNS (ps)   TNS (ps)  hold (ps)  overflow   DRC        cells       record
=================  ========  =========  ========  =========  =========  =========  ==========  ================
synth-32           synth     n/a        n/a       n/a        n/a        n/a        79,224      sizing.rst
synth-16           synth     n/a        n/a       n/a        n/a        n/a        66,095      sizing.rst
place-32           place     -20.2      -244      -9         n/a        n/a        83,570      place-trial.rst
place-16           place     +5.1       0         -10.2      n/a        n/a        69,106      place-trial.rst
cts-explore        cts       -418       -244,873  n/a        n/a        n/a        n/a         cts-explore.rst
place-16b          place     +0.2       0         n/a        n/a        n/a        68,963      cts-clock-gates.rst
cts-macro          cts       -402       n/a       -520       n/a        n/a        n/a         cts-clock-gates.rst
cts-split          cts       -87.6      -4,086    -0.5       n/a        n/a        n/a         cts-clock-gates.rst
grt-1              grt       n/a        n/a       n/a        0          n/a        n/a         cts-clock-gates.rst
place-16c          place     +1.7       0         n/a        n/a        n/a        68,961      cts-enables.rst
cts-enables        cts       +0.03      0         -81.4      n/a        n/a        n/a         cts-enables.rst
grt-2              grt       +0.21      0         -100.1     0          n/a        n/a         cts-enables.rst
cts-groups         cts       -29.9      -43       +5.3       n/a        n/a        n/a         cts-groups.rst
grt-3              grt       +0.03      0         +10.0      0          n/a        n/a         cts-groups.rst
signoff-1          signoff   -58.2      -2,207    -2.3       0          pass       79,658      signoff-1.rst
repair-1           repair    +5.0       n/a       +10.0      n/a        n/a        n/a         signoff-1.rst
repair-2           repair    -13.3      -76       +5.1       n/a        0          n/a         signoff-1.rst
signoff-2          signoff   -13.3      -76       +8.7       n/a        fail       80,674      signoff-1.rst
drop-probe-1       probe     n/a        n/a       n/a        n/a        n/a        n/a         ir-drop.rst
rc-correlation     probe     -40.8      -4,356    n/a        n/a        n/a        n/a         rc-correlation.rst
repair-3           repair    -40.2      -841      +4.9       n/a        pass       n/a         repair-eco.rst
run1               cts       -31.5      n/a       n/a        n/a        n/a        n/a         setup-margin.rst
signoff-3          cts       -26.1      n/a       n/a        n/a        n/a        n/a         setup-margin.rst
signoff-4          cts       -26.7      -2,676    -69.5      n/a        n/a        n/a         signoff-4.rst
signoff-5          grt       -133.9     -63,171   -4.1       n/a        n/a        n/a         signoff-5.rst
eco-dev            eco-grt   -333.5     n/a       +6.7       n/a        n/a        +7,303      eco-dev.rst
cts-branch         probe     -585.3     n/a       -47.8      n/a        n/a        n/a         signoff-6.rst
signoff-6          signoff   -21.8      -37       -10.0      0          pass       84,787      signoff-6.rst
eco-6              eco-grt   -77.3      n/a       +0.6       n/a        n/a        +7,211      signoff-6.rst
repair-6           repair    -33.4      -2,308    +4.3       n/a        pass       +469        repair-eco.rst
signoff-7          signoff   +2.1       0         -22.3      0          pass       n/a         signoff-7.rst
signoff-8          signoff   -1.2       -1        -1.4       0          pass       83,986      signoff-8.rst
eco-full           probe     n/a        n/a       n/a        n/a        126,080    n/a         eco-route.rst
signoff-9          signoff   +15.6      0         +0.3       0          pass       84,601      signoff-9.rst
eco-9a             eco-plc   -731.3     n/a       -74.1      n/a        n/a        +4,865      eco-9.rst
eco-9b             eco-grt   -613.8     n/a       -2.3       n/a        n/a        +5,962      eco-9.rst
eco-9c             eco-grt   -635.8     n/a       -46.8      n/a        n/a        +5,707      eco-9.rst
eco-9d             eco-grt   -640.4     n/a       -31.6      n/a        n/a        +5,750      eco-9.rst
eco-9e             eco-grt   -111.0     n/a       -3.5       n/a        n/a        +5,734      eco-9.rst
eco-9f             eco-grt   -23.9      n/a       +0.4       n/a        n/a        +5,455      eco-9.rst
eco-9g             eco-grt   +1.0       n/a       -2.6       n/a        n/a        +5,722      eco-9.rst
eco-9g-route       eco-drt   n/a        n/a       n/a        n/a        18,036     n/a         eco-9.rst
eco-9h             eco-rep   -22.8      n/a       +10.0      n/a        n/a        n/a         eco-9.rst
eco-9g-route-2     eco-drt   n/a        n/a       n/a        n/a        35,189     n/a         eco-9.rst
signoff-10         signoff   +15.6      0         +0.3       0          pass       84,601      signoff-10.rst
eco-10a            eco-grt   +4.4       n/a       +11.7      n/a        n/a        +2,922      eco-10.rst
eco-10c            eco-grt   -17.1      n/a       +6.7       n/a        n/a        +3,192      eco-10.rst
eco-10d            eco-grt   -41.5      n/a       +6.6       n/a        n/a        +3,103      eco-10.rst
eco-10e            eco-grt   -122.0     n/a       +11.0      n/a        n/a        n/a         eco-10.rst
eco-10d-route      eco-drt   n/a        n/a       n/a        n/a        0          n/a         eco-10.rst
eco-10d-signoff    signoff   -6.2       -12.1     -52.7      n/a        pass       87,704      eco-10.rst
eco-10f            eco-grt   -39.2      n/a       +3.5       n/a        n/a        +3,103      eco-10.rst
eco-11b            eco-grt   +13.1      n/a       -8.6       n/a        n/a        n/a         eco-11.rst
eco-11c            eco-grt   +8.4       n/a       -8.8       n/a        n/a        n/a         eco-11.rst
eco-11d            eco-grt   -29.7      n/a       +5.3       n/a        n/a        n/a         eco-11.rst
eco-11e            eco-grt   +18.9      n/a       +10.2      n/a        n/a        +3,107      eco-11.rst
eco-11e-route      eco-drt   n/a        n/a       n/a        n/a        0          n/a         eco-11.rst
eco-11e-signoff    signoff   +4.4       0         -2.0       n/a        pass       87,684      eco-11.rst
eco-11f            eco-grt   +21.4      n/a       +11.0      n/a        n/a        +3,412      eco-11.rst
release-1.0        signoff   +15.6      0         +0.3       0          pass       84,601      release-1.0.rst
release-1.0-eco    signoff   +2.8       0         -2.6       n/a        pass       87,875      release-1.0.rst
eco-12a-route      eco-drt   n/a        n/a       n/a        n/a        17         n/a         eco-12.rst
eco-12b-route      eco-drt   n/a        n/a       n/a        n/a        14         n/a         eco-12.rst
signoff-11         route     -147.7     -32,713   -17.4      0          0          n/a         signoff-11.rst
signoff-12         fix       +15.4      0         +0.3       0          0          n/a         signoff-12.rst
signoff-13-held    eco-drt   n/a        n/a       n/a        n/a        25         n/a         signoff-13.rst
signoff-13         signoff   +15.4      0         +0.3       0          pass       84,600      signoff-13.rst
signoff-13-eco     signoff   +3.3       0         -0.1       n/a        pass       87,771      signoff-13.rst
signoff-14         signoff   +15.4      0         +0.3       0          pass       84,600      signoff-14.rst
signoff-14-eco     signoff   +3.2       0         +5.0       n/a        pass       87,772      signoff-14.rst
=================  ========  =========  ========  =========  =========  =========  ==========  ================
