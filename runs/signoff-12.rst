======================
Run record: signoff-12
======================

1. Run
======

The frozen level with the configuration-apply fix made as an ECO (flow
stage ``fix``). A fresh clone of main at commit 931c533 (the RTL before
the fix), with build/ linked to a new, empty folder, ran ``make synth``,
``make place`` and ``make finish`` at the flow's 8 threads from 00:50.
Once its detailed route was done (route.done at 04:00), that make was
ended in its threshold swaps and the clone was moved to commit 20eeff5,
whose flow files for every stage up to the detailed route are those of
931c533 and whose synthesis stage reads the same base RTL (rtl/ with
flow/fix.patch taken back), so the checksums of those stages were
unchanged. ``make finish defs`` and ``make fix-synth`` then made the
swaps (04:06), the fix (04:43) and the finishing steps with the GDS
(04:48). ``signoff run signoff/thames_dhr.toml --record``, the own checks,
``make views`` and ``make image-final`` were then started side by side in
the one build folder. Each make recomputes every stage's checksum file, and
two of them raced on build/thames_dhr/stamps/finish.sum.new: one failed
(``mv: cannot stat``) and another remade the finishing steps under the
running sign-off command. Everything was stopped at 04:50, and nothing of
those runs is used. ``make signoff`` runs its own checks one after
another, so it does not meet this.

Every stage up to global route was compared with the stage databases of
the earlier rebuild (runs/eco-12.rst) and signoff-10 by
``scripts/db_digest.py``:

==================  =================  =================
Stage database      cells and places   connections
==================  =================  =================
3_place             cd289309a101edf7   d8d94db838d392f5
4_cts               58f152eb9c3096f1   65809fed23a666d3
5_1_grt             5f1e57ea2c7c55e6   efa2e61ec000da1e
==================  =================  =================

All six equal the recorded digests. Global route read setup -19.24 ps, as
in signoff-9, and the detailed route had 34,988 violations after its first
pass, as in signoff-10 and release-1.0, and none after its ninth (77 min,
beside the run's own probes). The threshold swaps then made release 1.0's
six swaps (five clock gates of the miss tracker's fill buffer and
clkbuf_leaf_16_clk_regs in SLVT) with the same slack on the flow's
extraction:

.. code-block:: text

   vt_swap: read    setup SS   15.61 ps, FF  204.35 ps; hold SS   21.90 ps, FF   -2.35 ps
   vt_swap: swapped setup SS   15.61 ps, FF  204.35 ps; hold SS   21.90 ps, FF    0.32 ps

2. Fix
======

flow/fix.tcl found the gate and its connections as expected and made the
edit in a minute:

.. code-block:: text

   fix: removed _112063_ (AO21x1_ASAP7_75t_L)
   fix: _112064_/A2 and _113026_/C moved to _026070_
   fix: wires of 0 changed nets removed

The incremental global route had already removed the wires of the three
changed nets (_026070_, _048740_ and net19696), which a read of the
written database confirmed, so the script's own count is 0. The detailed
route of the fixed database (flow/repair_route.tcl, 8 threads, about 32
GB) went 93, 61, 61, 4, 2, 2 and 0 violations over its passes, in 33
minutes, with no stop on DRT-1231. The flow's extraction of the fixed and
filled database then read:

.. code-block:: text

   repair: after   slow setup    15.43 ps  hold    21.90 ps  tns       0.00 ps
   repair: after   fast setup   204.29 ps  hold     0.30 ps  tns       0.00 ps

Setup at SS lost 0.18 ps and hold at FF 0.02 ps against the swapped
database before the fix.

3. Result
=========

None yet. No sign-off command run or own check on the fixed database
ended, so its slack is known only from the flow's extraction above. The synthesis of the fixed RTL (``make fix-synth``),
which the equivalence check reads, ran beside the stage and gave 64,469
cells, as in signoff-11.

Not run to an end: ``signoff run signoff/thames_dhr.toml``, the own
checks, ``make views`` and the late change on the fixed database.
