=============================================================
Run 08: scan chains stitched by clock net, stopped at route
=============================================================

Run 07 added 5,946 hold buffers in its clock-tree stage, 4,862 of them on scan links between flops of different clock
branches (runs/run07.rst, section Hold buffers). Run 08 ran ``make signoff NUM_CORES=8`` from a fresh clone of commit
743cb49, which stitches each chain's flops by clock net within its stripe (commit cdc1980). It stopped at the route stage's
clock-slew gate, before detailed routing, as the gate is meant to.

Run
===

The placement and the tree stage read as follows, against run 07 on the same commit otherwise.

============================ ==================== ====================
Item                         Run 07               Run 08
============================ ==================== ====================
Setup WNS at placement, SS   +101.1 ps            +103.1 ps
Hold buffers, tree stage     5,946                1,658
Hold buffers, route repairs  802 and 63           339 and 69
Mean register arrival, SS    267.2 ps             265.9 ps
Clock slew at the tree       45.3 ps sink         47.2 ps sink
Global-route usage           22.68%               22.98%
Setup WNS at global route    +21.5 ps             not read (stopped)
Clock pins over at GRT       0, worst 57.3 ps     15, worst 167.2 ps
============================ ==================== ====================

.. code-block:: text

   [INFO FLW-0061] clock slew at global route: 10883 pins, worst 167.2 ps at a sink and 110.5 ps at a tree cell, 15 over 65 and 130 ps
   [WARNING FLW-0062] clknet_leaf_130_clk_regs: 7 pins over, worst u_mac/u_ghash/issue_index$_SDFFE_PN0P_/CLK at 167.2 ps
   [WARNING FLW-0062] clknet_leaf_170_clk_regs: 8 pins over, worst u_mac/u_ghash/sum_limb[1]$_DFF_P_/CLK at 77.3 ps
   [ERROR FLW-0063] 15 clock pins over their limit at global route

Cause
=====

Run 08's clock-tree database was routed globally again with the route stage's settings and no repair. Both nets then sat
on M5 and M6 for their long runs, and only ``clknet_leaf_170_clk_regs`` was over, at 66.9 ps. The guides that the route
stage wrote after its two repair rounds show the other net rerouted:

.. code-block:: text

   clknet_leaf_130_clk_regs  initial route   M2 30.8  M3 32.5  M4 10.3  M5 37.0  M6 21.7 um
   clknet_leaf_130_clk_regs  after repairs   M2 59.3  M3 91.2  M4 24.5  M5 18.8  M6  2.9 um

Its branch to seven flops at x = 92 um left the buffer at (115, 104) southwards on M3 to y = 73 um, ran west on M2 and
back north on M3, about 90 um of minimum-width wire for a 41 x 18 um cluster. The repair rounds' legalization moved some
of its flops, so the net was rerouted by the incremental global route, which did not keep it on the clock layers (M4 to
M7) and found only the capacity that the other nets had left. Run 07's nets were rerouted in the same way but none went
over.

``clknet_leaf_170_clk_regs`` is a cluster of 18 flops over 57 x 14 um, in two groups at x = 130 to 140 um and 173 to
187 um, with its buffer at x = 171 um, 42 um from its farthest flop. The stray-buffer move did not touch it, because the
buffer sat inside its sinks' box.

Fixes
=====

Two changes were made on top of the stitching, on a separate line of commits (20fa0d9), for run 10:

- every cell that the tree clocks is held in place, with the tree's own cells, during the route stage's repair rounds, so
  that no clock net is rerouted by the incremental global route;
- a leaf buffer moves to the point that minimizes its longest branch (the middle of its sinks' range in x + y and in
  x - y) when that shortens the branch by more than 8 um, the stray-buffer limit.

Both were judged on run 08's placement through the tree stage and the route stage's repair rounds:

.. code-block:: text

   [INFO FLW-0049] clkbuf_leaf_170_clk_regs moved to the centre of its 18 sinks, longest branch 40.0 to 31.8 um
   [INFO FLW-0047] 108 tree buffers moved beside their sinks
   [INFO FLW-0045] mean register clock arrival 265.9 ps at SS and 185.1 ps at FF
   [INFO FLW-0061] clock slew at global route: 10883 pins, worst 61.5 ps at a sink and 111.3 ps at a tree cell, 0 over 65 and 130 ps

Five leaf buffers moved. Setup at global route was +6.4 ps after the second repair round, against +21.5 ps in run 07, and
hold +10.0 ps. Run 10 is the full run of that line.

Not checked
===========

Run 08 has no routed database, so neither sign-off nor the own checks ran on it. The flow on main went back to stitching
by placement order (commit 80cdac6), so that ``make signoff`` from main is the flow that run 07 signed off.
