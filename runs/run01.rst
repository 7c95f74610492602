==============================================
Run 01: first synthesis and trial placement
==============================================

Run 01 took the first complete RTL through synthesis, floorplan, grid, scan swap and placement on a
210 x 161.5 um outline. It decided the thread count, the outline and a change to the flow's constraints.

Size and thread count
=====================

Synthesis at the slow corner gave the counts in the following table (``make cells``).

============== ======== ======== =========
Unit           Cells    Flops    Buffers
============== ======== ======== =========
u_mac          17,654   3,224    1,455
u_aes          14,945   1,345    1,510
u_regfile      12,815   2,048    1,838
u_ingress       6,734   1,305    1,283
u_egress        3,814     778      312
u_sequencer     3,730     502      469
u_store_path    2,688     533      292
u_arbiter         169      41       12
total          62,577   9,778    7,180
============== ======== ======== =========

With buffers the block has 69,757 cells, above the planned 50,000 already at eight threads, so THREADS
stays 8 and the planned size is corrected to about 70,000. Nine or ten threads would move it further from
the plan. Standard cells take 8,862 um2 after synthesis, against the 6,700 um2 that the trial outline of
180 x 138 um leaves at 54%. The outline was therefore recomputed from the synthesized area, the scan
swap (0.073 um2 a flop) and about 12% of growth for repair and the clock tree: 210 x 161.5 um, 1.30:1.

Placement
=========

Placement reported a worst slack of -141 ps with the flow's constraints:

.. code-block:: text

   Startpoint: scan_enable (input port clocked by clk)
   Endpoint: u_mac/u_sequencer/p_add_store$_SDFF_PN0_
                         517.1  517.1 v input external delay
   ...                                    (25 buffers of the scan-enable tree)
                              1094.5   data arrival time
                              -141.1   slack (VIOLATED)

The flow's mode leaves ``scan_enable`` free so that shift paths get hold repair, but it also timed the
enable's tree to all 9,778 scan flops at the functional period with half a period of input delay.
``scan_enable`` never toggles in functional operation, and sign-off's shift mode gives it half of 5 ns.
The repair had spent buffers and SLVT cells on that tree. Timed in func mode (``scan_enable`` held at 0),
the same placement met the clock with +29 ps, the worst path running from the ingress capture register
through the skid-buffer write enable.

The fix gives ``scan_enable`` no outside delay in the flow's mode only. Sign-off's modes are unchanged.

Figures
=======

================================ ===========================================
Item                             Run 01
================================ ===========================================
Cells after synthesis            69,757 (62,577 without buffers)
Setup WNS, flow mode, SS         -141.1 ps (scan_enable tree)
Setup WNS, func mode, SS         +29.1 ps (ideal clock, placement parasitics)
Utilization, core less keep-out  49.9% (47.4% of the whole core)
SLVT share                       0.4% (249 of 66,514 cells)
Scan chains                      8, lengths 1,222 to 1,223
================================ ===========================================

The placement density map is ``run01_placed_density.png``: macros in blue, the keep-out in red, cell
density from black to white. Utilization sat just under the check's band of 50 to 58% at placement.
Not run: clock tree, routing, any sign-off item beyond lock, design and bench.
