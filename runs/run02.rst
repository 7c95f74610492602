==========================================================
Run 02: smaller ingress unit and the flow's scan budget
==========================================================

Run 02 repeated synthesis and placement after two changes: the ingress unit lost 415 flops (the record
write buffer, the beat output register and duplicated header state), and the flow's constraints gave
``scan_enable`` no outside delay, as run 01 had called for.

Results
=======

Placement met the clock in both the flow's mode and func mode. The worst path now runs from
``egress_ready`` through the buffer tree to the load enable of the egress output register, the path that
the plan budgets at about 486 ps:

.. code-block:: text

   Startpoint: egress_ready (input port clocked by clk)
   Endpoint: u_egress/egress_data[60]$_DFFE_PP_
                         517.0  517.0 ^ input external delay
        2   18.1  146.3   75.5  595.4 ^ input6446/Y (BUFx2_ASAP7_75t_R)
       23   22.7  106.4   80.2  818.8 v u_egress/place4612/Y (BUFx2_ASAP7_75t_L)
                                899.5   data arrival time
                                 80.6   slack (MET)

The table compares the two runs.

================================ ================== ==================
Item                             Run 01             Run 02
================================ ================== ==================
Cells after synthesis            69,757             70,286
Flops                            9,778              9,744
Standard-cell area, synthesis    8,862 um2          8,892 um2
Setup WNS at SS, flow mode       -141.1 ps          +80.6 ps
Setup TNS at SS, flow mode       -438.8 ns          0
Setup WNS at SS, func mode       +29.1 ps           +80.6 ps
SLVT share                       0.4%               0.0%
Utilization, core less keep-out  49.9%              49.4%
================================ ================== ==================

The ingress unit went from 6,734 to 6,866 cells in this count while its flops fell, since the earlier
count already held part of the change. The AES unit's retiming had added about 1,200 cells in between.

Utilization at placement stayed below 50%. The clock tree, hold buffers and repair still to come add
about 6% of the standard-cell area, which leaves the routed design near 52% on this outline. The outline
was therefore shrunk to 205 x 157.7 um (1.30:1), which places at 52% and should route near 54%.

The density map of this run is ``run02_placed_density.png``. Not run: clock tree, routing and the sign-off
checks beyond lock, design, bench, mutants and the early run, which passed on this database.
