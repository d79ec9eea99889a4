====================================
Run record: first synthesis and size
====================================

1. Cause
========

The statement of work sizes the block at about 50,000 standard cells and lets
the number of MSHR entries move between 16 and 48 after the first synthesis.
The first synthesis of the full RTL used the planned 32 entries.

2. Figures
==========

Both runs used the flow's synthesis (``make synth``) with the settings of
``flow/config.mk``, scan flops mapped in synthesis and clock gates from the
RTL. The counts are Yosys's ``stat`` on ``1_2_yosys.v`` and include the ABC
buffers and the 20 macros.

=============  ===========  ===========  ====================
MSHR_ENTRIES   cells        scan flops   cell and macro area
=============  ===========  ===========  ====================
32             79,224       12,540       25,356 um2
16             66,095       11,494       23,726 um2
=============  ===========  ===========  ====================

3. Decision
===========

Sixteen entries is the setting nearest 50,000 cells, so ``MSHR_ENTRIES`` is
16 in the top and in the units. The remaining excess over the estimate lies
in the 256-bit datapaths (dedupe, lane results, fill buffer) and in about
7,000 buffers that ABC adds, not in the miss tracking, so the count is
reported against 50,000 and is far inside the 1.5 times the planned 100,000
cells of the size check.
