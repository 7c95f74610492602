=====================================================
Run 04: clock tree and global route of run 03
=====================================================

Run 04 took the placed database of run 03 (205 x 157.7 um) through the clock tree (``flow/scripts/cts.tcl``)
and global routing with two rounds of repair (the first part of ``flow/scripts/route.tcl``), both corners
loaded. It decided that the design could go on to detailed routing, and it gave the area that fixes the
outline.

Clock tree
==========

The SRAM clock pins were taken off the net before the tree was built and hung on leaf buffers of the
register tree afterwards, and the tree was built against M5 wire resistance. After the tree the SDC was
read again, so that the port budgets follow the mean clock arrival. The tree's figures at SS are:

.. code-block:: text

   [INFO FLW-0045] mean register clock arrival 269.6 ps at SS and 187.1 ps at FF
     223.1         network latency u_mac/u_ghash/g_queue[2].data[62]$_DFF_P_/CLK
             345.7 network latency u_mac_multiplicand/u_macro/rclk
             122.6 skew

The mean arrival is inside the planned 300 ps. The 122.6 ps of skew is between the earliest register and
the latest SRAM clock pin. The project's clock-tree check (``scripts/check_clock_tree.tcl``) read the
figures in the following table, with the arrival at each pin taken midway between its early and late
derated values.

======================== ======================= ======================= ==================== ============
Database, func mode      Registers (ps)          SRAM pins (ps)          Port registers       Tree slew
                         min / mean / max        min / mean / max        from the mean (ps)   (ps, worst)
======================== ======================= ======================= ==================== ============
after the tree, SS       241.4 / 269.6 / 301.6   280.1 / 300.9 / 323.5   -10.2 to +19.9       99.7
after the tree, FF       164.9 / 187.1 / 216.3   191.7 / 208.6 / 229.5   -6.2 to +17.5        102.0
after global route, SS   259.2 / 284.1 / 313.8   292.1 / 313.6 / 331.3   -17.5 to +19.7       103.4
after global route, FF   179.3 / 198.8 / 224.5   201.1 / 218.6 / 234.7   -12.5 to +14.2       107.9
======================== ======================= ======================= ==================== ============

The latest register arrival is over the planned 300 ps at SS, and the tree's pin slews are above the
60 ps that sign-off allows at the typical corner, so the tree needs stronger leaf drivers or smaller
clusters. In shift mode the timer disables the clock gate's arc while its SE pin is held at 1, so the
check finds no arrivals there.

Repair after the tree inserted 738 hold buffers (+2.6% of area), most of them on the SRAM inputs and on
scan paths. Timing at both corners after the repair, with placement parasitics:

.. code-block:: text

   u_egress/queue_entry[2][39]$_DFFE_PP_/SE  ...   23.5 (MET)     setup, SS
   u_mac/u_sequencer/a_limb$_DFF_P_/SI        ...    6.8 (MET)     hold, FF
   tns max 0.0
   tns min 0.0

Global route
============

Global routing on M2 to M7 finished with no overflow and 23.8% of the resources in use:

.. code-block:: text

   Total          3788085        901208           23.79%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 648152 um

With global-route parasitics the worst setup slack fell to -196.2 ps on the scan-enable tree's SE pins,
and two rounds of incremental repair brought every endpoint back, as the table shows.

============================ ============== ============== ==============
Item                         After tree     Global route   After repair
============================ ============== ============== ==============
Setup WNS, SS (ps)           +23.5          -196.2         +0.8
Setup TNS, SS (ns)           0              -49.2          0
Hold WNS, FF (ps)            +6.8           -28.0          +10.0
Standard-cell area (um2)                                   10,510
============================ ============== ============== ==============

The worst setup path after repair is again ``scan_enable`` to an SE pin in the flow's mode, which sign-off
times only in shift mode at 5 ns. With the repair's cells the design fills 55.5% of the core less the
keep-out, above the 54% target. The outline that gives 54% for this area is 208 x 160 um (1.30:1), and
that becomes the outline at RTL freeze.

Detailed route
==============

Detailed routing from the saved global-route database (12 threads) took 66 minutes and converged to no
violation, with no antenna violation:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 18462.      (iteration 0)
   [INFO DRT-0199]   Number of violations = 2397.       (iteration 1)
   [INFO DRT-0199]   Number of violations = 0.
   [INFO ANT-0002] Found 0 net violations.

The fill step of that first attempt named the fillers of one threshold flavour only and stopped on
DPL-0050. ``route.tcl`` now names the fillers of all three, and fill, the final views and extraction were
finished from the routed database with it. With the flow's own extraction, both corners loaded:

.. code-block:: text

   u_mac/u_sequencer/u_low_gate/u_macro/SE (ICGx2_ASAP7_75t_SL)   16.4 (MET)    setup, SS
   u_egress/egress_data[18]$_DFFE_PP_/SI (SDFHx1_ASAP7_75t_L)      0.1 (MET)    hold, FF
   tns max 0.0
   tns min 0.0
   [INFO FLW-0054] mean register clock arrival 266.3 ps at SS and 185.9 ps at FF

The routed design fills 55.5% of the core less the keep-out (16,549 um2 of cells, taps and macros). The
GDS was streamed with ``flow/scripts/gds.py``, and ``run04_layout.png`` is its picture.

Sign-off checks on this database
================================

The sign-off tool ran on the routed database and GDS in three groups (``--only``). Every item passed in
placement, macros, grid, routing, antenna, drc, lvs, corners, parasitics, slack, clocks, sdc, constrained,
exceptions, size and structure. The only misses beyond the list of open items were in electrical:

.. code-block:: text

   figures: period_ns=1.0343 setup_slack_ns=0.017526 hold_slack_ns=0.003901 timed_endpoints=41022
   fail slew/func/SS: 53 pins over; worst u_mac/u_ghash/place4356/A 0.3627 ns (at most 0.32)
   fail capacitance/func/SS: 1 pins over; worst u_mac/u_ghash/_6161_/Y 23.66 fF (at most 23.04)

Setup slack is +17.5 ps and hold slack +3.9 ps over both modes and all three corners. The slew misses lie
on nets that routing lengthened after the last repair, so they call for a scripted ECO of slew and load
on the routed database. The register-file report on this database with its extracted parasitics reads
+516.9 ps (read) and +109.8 ps (writeback) setup at SS and +6.7 ps hold at FF, with no negative slack.
Not run on this database: gatesim, equiv, rtl, crossings, power and ir.
