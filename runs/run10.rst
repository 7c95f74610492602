=============================================================
Run 10: stitching by clock net with the clock-net fixes
=============================================================

Run 10 ran ``make signoff NUM_CORES=8`` from a fresh clone of commit 20fa0d9, which is main at 2215c05 with two commits
on top: scan chains stitched by clock net (as in run 08), and the two fixes for run 08's clock misses (runs/run08.rst):
every cell that the tree clocks is held during the route stage's repair rounds, and a leaf buffer moves to the centre of
a long cluster. Those commits are not on main, so the release flow is unchanged.

Run
===

Run 10 was held at the start of its detailed route until run 09's detailed route had ended, since each needs about 28 GB.
Its first detailed route was then killed by the kernel's out-of-memory handler in its second pass, while run 09's release
sign-off ran beside it (run 10's processes had been marked as the first to go), and run 10 was started again from its
route stage on the same clock-tree database. The stages before that read as follows.

============================ ==================== ==================== ====================
Item                         Run 07 and run 09    Run 08               Run 10
============================ ==================== ==================== ====================
Setup WNS at placement, SS   +101.1 ps            +103.1 ps            +103.1 ps
Leaf buffers moved           none                 none                 5
Hold buffers, tree stage     5,946                1,658                1,720
Hold buffers, route repairs  802 and 63           339 and 69           279 and 5
Setup after the tree, SS     +73.9 ps             +72.6 ps             +44.7 ps
Hold after the tree, FF      +5.7 ps              +3.8 ps              +1.5 ps
Clock slew at the tree       45.3 ps sink         47.2 ps sink         52.7 ps sink
Clock pins over at GRT       0, worst 57.3 ps     15, worst 167.2 ps   0, worst 61.5 ps
============================ ==================== ==================== ====================

.. code-block:: text

   [INFO FLW-0049] clkbuf_leaf_170_clk_regs moved to the centre of its 18 sinks, longest branch 40.0 to 31.8 um
   [INFO FLW-0061] clock slew at global route: 10883 pins, worst 61.5 ps at a sink and 111.3 ps at a tree cell, 0 over 65 and 130 ps

The clock-slew gate passed, and the hold buffers of the tree and route stages fell from 6,811 to 2,004.

Not checked
===========

Run 10 had not finished when this record was written: its routed figures, sign-off and own checks are not yet known.
