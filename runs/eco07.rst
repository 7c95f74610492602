=============================================================
ECO on run 07's routed database: hold margin raised to 5 ps
=============================================================

Run 07 signed off with hold at FF passing by 1.6 ps. The ECO stage (flow/scripts/eco.tcl, ``make eco``) was rewritten so
that its detailed route handles the touched nets only, and it was tried on run 07's routed database with a hold margin of
5 ps (``ECO_HOLD_MARGIN=5``). The result was finished and streamed by the flow's own finish and GDS stages, and sign-off
ran on it.

Cause of the earlier route's cost
=================================

The first version kept every untouched net's wire and dropped its guides. On run 06's routed database the router still
ripped up and routed every net in its first pass, which took 32 minutes and 26 GB and left 1,582 violations:

.. code-block:: text

   [INFO DRT-0195] Start 0th optimization iteration.
       elapsed time = 00:32:29, memory = 25912.43 (MB).
   [INFO DRT-0199]   Number of violations = 1582.

Fix
===

The router reads a special net's special wiring as fixed shapes and routes only regular nets. So every untouched signal
net is made special for the route, with its wire copied as special wiring (segments and vias from the wire's path, and
the router's patches from the wire's operands). The router writes back every net it has read and so destroyed the held
nets' wires in a first trial (all 75,552), so each held wire is detached during the route and attached again after, and
the stage fails if any held net ends without its own wire. A second trial crashed in the router's write-back of pin
access, on a mix of old entries and none for the new cells, so every pin access entry is cleared and computed afresh.

Result
======

.. code-block:: text

   [INFO FLW-0084] 0 setup endpoints under 0 ps and 19 hold endpoints under 5 ps, 1 nets over a slew or capacitance limit
   [INFO FLW-0089] net u_mac/u_ghash/_0143_: driver u_mac/u_ghash/_8347_ upsized to AO21x2_ASAP7_75t_L
   [INFO RSZ-0032] Inserted 17 hold buffers.
   [INFO FLW-0092] 38 nets to route again
   [INFO FLW-0097] 75552 nets held as fixed shapes during the route
   [INFO DRT-0199]   Number of violations = 19.
   [INFO DRT-0199]   Number of violations = 9.
   [INFO DRT-0199]   Number of violations = 0.
   [INFO DRT-0267] cpu time = 00:10:02, elapsed time = 00:02:48, memory = 7772.45 (MB), peak = 8442.34 (MB)
   [INFO FLW-0083] repaired database, extracted: setup 6.6 ps at SS (0 endpoints failing), hold 5.1 ps at FF (0 failing), 0 slew, 0 capacitance and 0 fanout misses

The finish stage found no slew or load miss left and swapped 16 cells to SLVT for setup. Sign-off on the result:

.. code-block:: text

   PASS  lvs          7 of 7 items passed, 310 s
   PASS  slack        36 of 36 items passed, 319 s
   PASS  drc          3 of 3 items passed, 574 s
   PASS  routing      6 of 6 items passed, 706 s
   SIGNOFF PASS berea_cpe: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

The figures before and after are listed in the following table (sign-off's figures).

======================== ============== ============== ================
Item                     Run 07         After the ECO  Limit
======================== ============== ============== ================
Setup, SS                +12.2 ps       +12.2 ps       0
Hold, FF                 +1.6 ps        +5.1 ps        0
Hold, TT and SS          +10.7, +22.8   +11.9, +22.8   0
Cells placed             74,721         74,738
IR drop, worst rail      1.72%          1.72%          2.5%
Power                    76.16 mW       76.16 mW
Detailed route           89 minutes     3 minutes      none
======================== ============== ============== ================

Not checked
===========

The stage is not part of ``make signoff``, so no release database has been through it. It has been tried once, on one
database and with a hold margin only, and its clock-net split and buffer insertion for slew misses have not run on any
database since the route was rewritten. The own checks (scan shift, register file, clock tree) were not run on the
result.
