=============================================================
Run 09: make signoff from a clean checkout, the release run
=============================================================

Run 07 passed sign-off, but it had been restarted once from the clock-tree stage and had its finish stage run again, so
the flow at its final commit had not yet run from start to end in one go. Run 09 ran ``make signoff NUM_CORES=8`` once,
uninterrupted, in a fresh clone of commit 2215c05 with an empty build folder. It ended in SIGNOFF PASS with every own
check passing, and it is the run behind release 1.0.

Every file that ``make signoff`` reads at 2215c05 equals its copy at 6c71dfd, the flow that run 07 signed off, and the
ECO stage that changed in between is not part of ``make signoff``. A first start of the same flow, from a clone of
6c71dfd, was killed by the kernel's out-of-memory handler in its detailed route, at 28.8 GB, while trial jobs ran beside
it; it is not counted, and run 09 started afresh.

Run
===

Run 09 repeated run 07 exactly. Every stage printed run 07's figures, and the final netlist and DEF are equal to run 07's
byte for byte (same MD5 sums), so sign-off's figures and runs/signoff.csv are run 07's too.

============================ =============== ==================================================================
Item                         Stage           Figure
============================ =============== ==================================================================
Hold buffers                 clock tree      5,946, then 802 and 63 in the route stage's repair rounds
Clock slew                   clock tree      45.3 ps at a sink, 95.6 ps at a tree cell (SS, placement parasitics)
Clock slew                   global route    57.3 ps at a sink, 110.9 ps at a tree cell, 0 pins over
Router violations            detailed route  19,151, 2,443, ..., 1, 1, 0 (77 minutes)
Extracted misses             finish          1 slew miss, cleared by one SLVT driver
Setup and hold, extracted    finish          +12.2 ps at SS, +1.6 ps at FF after 23 flavour swaps
============================ =============== ==================================================================

.. code-block:: text

   [INFO FLW-0064] slew repair: 1 drivers to SLVT, 0 design rule misses left
   [INFO FLW-0066] setup pass 1: 1 paths short of 8 ps, 16 cells to SLVT, WNS 12.2 ps
   [INFO FLW-0068] hold pass 1: 7 paths short of 3 ps, 6 cells to RVT, hold WNS 1.6 ps
   SIGNOFF PASS berea_cpe: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

``lock`` is not applicable in a clone outside the project's own folder, ``record`` wrote runs/signoff.csv (equal to the
committed file), and the other four have nothing to judge in a flat block without an ECO configuration or antenna rules.

Release
=======

``signoff run signoff/berea_cpe.toml --release`` then ran on run 09's build folder from a checkout of 2215c05 beside the
locked limits, so that ``lock`` compared the project's copies and ``record`` compared the run with runs/signoff.csv:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  slack        36 of 36 items passed, 456 s
   PASS  drc          3 of 3 items passed, 734 s
   PASS  routing      6 of 6 items passed, 933 s
   PASS  record       15 of 15 items passed, 0 s
   SIGNOFF PASS berea_cpe: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The project's own checks all passed on run 09's final database.

.. code-block:: text

   PASS four_state: control outputs known for 64 cycles after a 8-cycle reset
   PASS scan_shift: 8 chains, 9726 flops, lengths 1215 to 1216
   PASS regfile: no negative slack on read or writeback paths
   PASS slvt_share: 1170 of 74721 standard cells are SLVT, 1.6% (limit 25%)
   PASS clock_tree: insertion delay and port-register skew within the plan
   check_floorplan: all passed

The test command (``bash .ci/run``) passed on a clean clone of 2215c05 with an empty HOME.

Run 06's setup and load misses read again
=========================================

Run 06 missed setup by 9.8 ps on 7 endpoints from ``u_aes`` into ``u_state/u_macro/wd_in`` and load by 1.45 fF at
``u_mac/u_ghash/_6374_/Y``. Both were read again on run 09's final database with the flow's timer and sign-off's SS and
FF parasitics:

.. code-block:: text

   u_state/u_macro/wd_in[4] (fakeram_256x128) 1232.0 1183.5   48.5 (MET)
   Pin u_mac/u_ghash/_6374_/Y ^ (corner fast)   max capacitance 23.04   capacitance 3.77   Slack 19.27 (MET)

The worst path into ``u_state`` now has 48.5 ps to spare, and the GHASH driver carries 3.77 fF, so nothing is left to fix
at either place. Their causes in run 06 were not traced further, since the tree, the repair and the placement around
both changed with run 07.

Not checked
===========

Hold at FF passes by 1.6 ps, as in run 07. The ECO stage raised it to 5.1 ps on the same routed database
(runs/eco07.rst), but it is not part of ``make signoff`` and the release does not carry it. ``frozen``, ``antenna``,
``rebuilt``, ``levels`` and ``faults`` have nothing to judge in this flat block, which has no ECO configuration, no antenna
rules in the kit, no committed views to compare, no hardened sub-block and no project-specific fault.
