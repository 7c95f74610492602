=============================================================
Run 10: stitching by clock net with the clock-net fixes
=============================================================

Run 10 ran ``make signoff NUM_CORES=8`` from a fresh clone of commit 20fa0d9, which is 2215c05 with two commits on top:
scan chains stitched by clock net (as in run 08), and the two fixes for run 08's clock misses (runs/run08.rst): every
cell that the tree clocks is held during the route stage's repair rounds, and a leaf buffer moves to the centre of a long
cluster. It ended in SIGNOFF PASS with every own check passing, with more setup and hold margin and 4,866 fewer cells
than the release. Those changes are now on main behind a flag that is off by default (section Flag).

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

After the restart the route stage repeated its global route and repair exactly (61.5 ps at the gate, setup +6.4 ps and
hold +10.0 ps after the second round) and routed in 83 minutes (19,881, 2,388, 1,748, 124, 36, 1, 1 and 0 violations).
The finish stage found no slew or load miss:

.. code-block:: text

   [INFO FLW-0064] slew repair: 0 drivers to SLVT, 0 design rule misses left
   [INFO FLW-0066] setup pass 1: 1 paths short of 8 ps, 16 cells to SLVT, WNS 31.8 ps
   SIGNOFF PASS berea_cpe: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

The project's own checks all passed on run 10's final database:

.. code-block:: text

   PASS four_state: control outputs known for 64 cycles after a 8-cycle reset
   PASS scan_shift: 8 chains, 9726 flops, lengths 1215 to 1216
   PASS regfile: no negative slack on read or writeback paths
   PASS slvt_share: 1162 of 69855 standard cells are SLVT, 1.7% (limit 25%)
   clock_tree func  SS register latency   9726 flops  min  231.1  mean  260.1  max  281.8 ps  PASS, at most 300 ps
   clock_tree func  SS port skew           309 flops   -20.2 to  +18.3 ps from the mean (range 38.5)  PASS, at most 30 ps
   check_floorplan: all passed

The figures of the two flows are compared in the following table (sign-off's figures, and the own clock-tree check).

============================== ==================== ==================== ==================
Item                           Run 09 (release)     Run 10               Limit
============================== ==================== ==================== ==================
Setup, SS                      +12.2 ps             +31.8 ps             0
Hold, FF                       +1.6 ps              +2.8 ps              0
Hold, TT and SS                +10.7, +22.8 ps      +7.6, +11.3 ps       0
Shift-mode setup, SS           +2.17 ns             +2.18 ns             0
Hold buffers, tree and route   6,811                2,004
Cells placed                   74,721               69,855
Cell area                      10,221 um2           9,860 um2
Utilization, less keep-out     53.5%                52.3%                54% target
Wire length                    514.6 mm             521.7 mm
Worst clock pin slew, TT       47.9 ps              49.5 ps              60 ps
Latest register arrival, SS    286.0 ps             281.8 ps             300 ps
Port-register skew, SS         -19.5 to +18.0 ps    -20.2 to +18.3 ps    30 ps
IR drop, worst rail            1.72%                1.72%                2.5%
Power                          76.16 mW             76.03 mW
============================== ==================== ==================== ==================

Stitching by clock net removes 4,866 cells and gains 19.6 ps of setup and 1.2 ps of hold at FF, for 7.1 mm more wire.

Flag
====

The flow of run 10 is on main behind ``CLOCK_STITCH=1`` (``make signoff CLOCK_STITCH=1``), and the default flow stays the
one that release 1.0 signed off. The flag was written after run 10 started, as a reordering of its scripts. With the flag
set, the placement and tree stages on run 09's synthesis and floorplan printed run 10's figures (HPWL 398,689.8 um,
setup +103.1 ps, 108 tree buffers moved, 1,720 hold buffers, mean arrival 265.9 ps, 52.7 ps clock slew). Without it they
printed run 09's (HPWL 383,495.1 um, +101.1 ps, 5,946 hold buffers, 267.2 ps), and the placed database differed from run
09's only in the orientation of one cell, which detailed placement mirrors differently between the two sessions.

Not checked
===========

Run 10 is not an uninterrupted run, since it was restarted from its route stage after the out-of-memory kill, and the
flag's route stage (the held clock sinks) has not been run since it was written. ``make signoff CLOCK_STITCH=1`` from a
clean checkout has therefore not been run, and release 1.0 does not use the flag.
