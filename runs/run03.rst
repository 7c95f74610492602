==================================
Run 03: outline of 205 x 157.7 um
==================================

Run 03 placed the netlist of run 02 on the outline that run 02 called for, 205 x 157.7 um (1.30:1), with
the keep-out at 41 x 39.4 um. Utilization at placement rose from 49.4% to 52.5% of the core less the
keep-out (50.0% of the whole core), inside the floorplan check's band of 50 to 58%.

Setup slack at SS in func mode fell from +80.6 to +60.6 ps, with no failing endpoint. The worst path
runs from the AES unit's beat-pop register into the ingress unit's chain-head table:

.. code-block:: text

   Startpoint: u_aes/beat_pop_thread[2]$_DFFE_PP_
   Endpoint: u_ingress/chain_head[6][4]$_DFFE_PP_
        32   24.3   54.5   60.3  381.3 v u_ingress/place3927/Y (BUFx5_ASAP7_75t_L)
        20   18.8   38.2   41.7  722.6 v u_ingress/place2984/Y (BUFx6f_ASAP7_75t_L)
                                          60.6   slack (MET)

In the flow's own mode the worst path is the scan-enable tree (+14.0 ps), which the placement repair
built as a chain of 26 buffers to the 9,744 scan flops. That path only matters in shift mode, where the
period is 5 ns. The SLVT share is 0.2%.

The density map is ``run03_placed_density.png``. Not run: clock tree, routing and sign-off beyond the
checks of CI.
