====
Runs
====

Each row is one run that reached the stage named, with its figures at the
slow corner in func mode. Hold is at the fast corner. A record of each run
that decided something is kept beside this table.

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
=================  ========  =========  ========  =========  =========  =========  ==========  ================
