==================================================
Run record: the late change's detailed route
==================================================

1. Miss
=======

The detailed route of the late change on signoff-6's final database
(``make eco-route``, run eco-6) was stopped 18 minutes in, at 80% of its
first pass, at 35.0 GB. The frozen flow's full route and the routed repair
round on the same block compare as follows (violations after each batch of
the first pass).

===========================================  =======  =======  =======  ===========
Route                                        30%      60%      80%      end of pass
===========================================  =======  =======  =======  ===========
signoff-6, full route                        7,550    14,654   20,871   35,257
repair round on signoff-6 (run repair-6)     1,265    2,344    3,226    4,138
late change, eco-6                           34,410   60,784   88,636   stopped
late change, kept wires over new cells gone  34,723   stopped  n/a      n/a
late change, every signal wire removed       35,029   64,053   93,131   126,080
===========================================  =======  =======  =======  ===========

The last row is a full route of the ECO placement (section 3), run at 6
threads where the others ran at 8; its batches are larger, so its first
count comes later in the pass.

2. Findings
===========

The figures below were read from the ECO database (``5_1_eco_grt.odb``)
and its start, which is byte-identical to signoff-6's ``6_final.odb``.

The router does not take every net. In its first three passes it runs in
its incremental mode, where a net that still has wires is neither routed
nor ripped up (read in the detailed router's source, not traced in the
installed build). The track-assignment count (437,855 and 320,388 wires
against 401,192 and 293,384 in the full route) follows the guides of every
net, 995,439 against 898,632, and was the same with 3,285 more nets
cleared.

The added logic is packed. 6,341 of the 7,211 added cells sit in the
100 x 20 um region over the kept area, which is then 72.3% full (93.1% in
its southern 10 um) with 19.0 signal pins per um2 against 10.1 in the
core. The guides cover 44% of the region's gcells on M2 and M3 with more
nets than tracks, against about 1% in the frozen database:

=====  ==========================  ==========================
Layer  Region gcells over, frozen  Region gcells over, ECO
=====  ==========================  ==========================
M2     85                          2,821
M3     66                          2,803
M4     9                           957
=====  ==========================  ==========================

Kept wires of 2,966 frozen nets cross added cells. A rule check of the
region before routing found 946 violations there (737 M2 shorts against
the added cells), and 2,506 of the 24,527 added pins have no free M2
access position. Removing the wires of the 3,285 nets that cross added
cells on M3 or below cleared all 946, but the first batch still ended at
34,723, so this is needed but is not what drives the count.

Of the 11,446 nets without wires, 7,211 are new, 815 are frozen nets whose
pins changed and 3,420 are frozen nets whose pins did not (2,320 of them
within 5 um of an added cell). The ECO's own clearing step therefore found
no changed net with wires left: ``dbITerm`` connect and disconnect keep a
net's wire, and the incremental global route removed them.

Spreading the added logic (the region grown 40 um south at a density of
0.6 or 0.5) raised the over-track gcells on M3 from 4,492 to 5,855 and
6,399 across the die, and took the added logic's setup at global route
from -77 ps to -177 and -240 ps. Neither variant was routed.

3. Cause
========

The full-route probe settles the question that section 2 left open. On
the ECO database (``5_1_eco_grt.odb``), with every signal wire removed
(83,458 of 94,904 signal nets had wires; 94,886 have guides), the router
ran in its normal mode, as in the frozen flow's route stage, and ended its
first pass with 126,080 violations, 3.6 times the frozen route's 35,257
(pin access 5 min 19 s, first pass 28 min 54 s, peak 31.4 GB). It was
stopped at the start of the second pass. The router's rule report is
written only at the end of a route, so there is none by type and place.

A full route of the frozen placement converges from 35,257; the same
router, settings and die with the ECO's cells added do not come near it.
The kept wires of the frozen nets are therefore not the cause. The cause
is the routing demand of the added logic: 7,211 cells packed into the
100 x 20 um region at 72% (93% in its southern half), whose guides
overload 44% of the region's M2 and M3 gcells. Spreading the cells
(section 2) moved that demand into the neighbouring rows and made the
global route worse, so the fix lies in the patch's size rather than its
placement: fewer added cells (the ECO copies every changed register's
whole fan-in cone from a fresh synthesis of the patched RTL, where the
change itself is 256 valid bits and their clear and read logic) or more
kept area in the floorplan.

The late change has no routed database, no sign-off run and no views.
The kept area of the floorplan (100 x 10 um) holds less than the ECO's
909 um2 at a routable density, which is a floorplan finding for the next
block of this kind.

The probe's script removed the wires with ``odb::dbWire_destroy`` on each
signal net and called ``detailed_route`` with the flow's route-stage
settings and one iteration; it is not part of the repository, since it
serves no flow step.
