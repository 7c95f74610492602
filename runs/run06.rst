=====================================================
Run 06: freeze run, make signoff from a clean checkout
=====================================================

Run 06 is the freeze run. It ran ``make signoff NUM_CORES=8`` from a fresh clone made at commit b0563b6, whose RTL is
frozen, on the fixed 208 x 160 um outline. Two later commits, pulled in while detailed routing ran (up to d41d0b7), changed
only the finish stage, the sign-off recipe of the Makefile and the own scripts, so every stage from synthesis to detailed
routing ran on the inputs of the freeze commit. The
``make`` that started the run was stopped during detailed routing, which went on, and ``make signoff`` was started again
on the same build folder once the routed database was written, so that the corrected recipe of the own checks applied.

Synthesis
=========

Synthesis now keeps unpacked arrays as registers and five state registers in their declared encoding, and the RTL no
longer stores the constant top bit of the event word. That gave 70,607 cells (63,281 without buffers and ties) and 9,726
registers, against 70,286 cells and 9,744 registers before. Placement met timing with +95.1 ps at SS, against +1.1 ps in
run 05, and filled 50.6% of the core less the keep-out.

Layout
======

============================ =============== ================
Item                         Stage           Figure
============================ =============== ================
Setup WNS, SS                placement       +95.1 ps
Hold WNS, FF                 clock tree      -42.5 ps before repair, +7.0 ps after 5,687 hold buffers
Mean register clock arrival  clock tree      264.5 ps SS, 185.6 ps FF
Overflow                     global route    0 (23.2% of resources)
Setup WNS, SS                global route    +0.2 ps after two repair rounds
Router violations            detailed route  19,466, 2,712, 1,722, 65, 9, 9, 0 (100 minutes)
Slew and load misses         extracted       14
Routed utilization           final           54.1% of the core less the keep-out
============================ =============== ================

The 14 extracted misses were 13 leaf-buffer inputs on one clock net and one gate output over its load limit. The
finish stage of this run passed both to the resizer, which leaves clock nets alone and found the load within its
estimate, so neither was repaired. The clock net, ``clknet_5_24_0_clk_regs``, has a BUFx12 driving 13 leaf buffers over a
48.5 x 18.9 um box. It routed with 5.8 kOhm of wire and 40.8 fF, and its sinks read 388 to 403 ps of slew:

.. code-block:: text

   clkbuf_leaf_238_clk_regs/A            320.00  403.14  -83.14 (VIOLATED)
   u_mac/u_ghash/_6374_/Y                 23.04   24.49   -1.45 (VIOLATED)
   [INFO FLW-0061] extracted design rule misses before repair: 14

With both corners loaded, the flow's timer then read hold misses of up to 50 ps behind that net, and the hold swaps of
this first version of the finish stage made them worse (-64.5 ps), since they also moved registers to RVT. Sign-off,
one corner at a time, read hold +4.5 ps at FF.

Sign-off
========

``signoff run --record`` ended in ``SIGNOFF FAIL`` with 18 checks passed. The RTL check, which failed on run 05 with
2,041 differing registers, now proves every register and output of the final netlist, with 6 of 30,520 compare points
resting on random cycles. gatesim, equiv, rtl, crossings, power and record failed only on rows of signoff/pending that had
nothing left under them, and those rows were removed. The real misses:

.. code-block:: text

   fail setup/func/SS: -0.009796 ns (at least 0), u_aes/select[0]$_DFFE_PN_/QN to u_state/u_macro/wd_in[25]; 7 of 20313 endpoints miss
   fail slew/func/TT: 310.81 ps (at most 60), u_mac/u_ghash/g_queue[7].data[110]$_DFF_P_/CLK; 344 of 9726 pins over
   fail slew/func/FF: 13 pins over; worst clkbuf_leaf_238_clk_regs/A 0.4031 ns (at most 0.32)
   fail capacitance/func/FF: 1 pins over; worst u_mac/u_ghash/_6374_/Y 24.49 fF (at most 23.04)
   fail drop/VDD: 3.907 % (at most 2.5), 27.3 mV at u_mac_multiplicand/u_macro (202.694, 141.024)
   fail drop/VSS: 3.2626 % (at most 2.5), 22.8 mV at u_mac_multiplicand/u_macro (202.694, 140.64)
   figures: ... power_mw=78.352 ... setup_slack_ns=-0.009796 hold_slack_ns=0.004485 ... clock_slew_ps=310.809

The project's own checks, run by ``make signoff`` after sign-off:

.. code-block:: text

   PASS four_state: control outputs known for 64 cycles after a 8-cycle reset
   PASS scan_shift: 8 chains, 9726 flops, lengths 1215 to 1216
   PASS regfile: no negative slack on read or writeback paths
   PASS slvt_share: 1474 of 76804 standard cells are SLVT, 1.9% (limit 25%)
   clock_tree func  SS register latency   9726 flops  min  231.0  mean  259.1  max  377.3 ps  FAIL, over 300 ps
   clock_tree func  SS port skew           309 flops   -14.1 to   +5.7 ps from the mean (range 19.8)  PASS, at most 30 ps
   PASS  utilization            54.1% of the core less the keep-out (51.4% of the whole core), band 50-58%

Every floorplan, keep-out, pin, macro, scan-chain and layer item of ``scripts/check_floorplan.tcl`` passed on the final
database. The register-file report read 1,826.7 um2 and 2,048 flops, with +476.3 ps (read) and +67.5 ps (writeback) of
setup at SS and +4.5 ps of hold at FF. The clock-tree check passed shift mode too, now that it holds SE at the flops.

Fixes that followed
===================

The finish stage was given a repair for such a net: a clock net over the slew limit gets a second driver, a copy of the
first fed from the same net, which takes the farther half of its sinks, and a net that the resizer leaves gets a
stronger driver, or a buffer after it where the family has none. Hold swaps now leave registers alone and are undone
when hold gets worse.

That repair was run on this run's routed database (``make finish gds``, 12 threads). It split the clock net and
buffered the load, and the design was routed again from a new global route (0 router violations after 7 iterations).
Sign-off's slack, electrical and clocks checks on the result (``--only``) read it worse than before:

.. code-block:: text

   [INFO FLW-0062] extracted design rule misses after round 1: 73
   fail slew/func/SS: 68 pins over; worst u_ingress/_11995_/B1 0.5415 ns (at most 0.32)
   fail capacitance/func/SS: 4 pins over; worst u_mac/u_ghash/_6836_/Y 30.43 fF (at most 23.04)
   fail hold/func/FF: -0.063841 ns (at least 0), ... 167 of 20313 endpoints miss
   fail slew/func/TT: 267.55 ps (at most 60), u_mac/u_ghash/g_queue[4].data[117]$_DFF_P_/CLK; 449 of 9726 pins over
   figures: period_ns=1.0343 setup_slack_ns=0.014393 hold_slack_ns=-0.063841

Setup came back to +14.4 ps, but the new routing left other long nets and clock nets slower than the global-route
repair had allowed for, and hold broke. A repair round that routes the whole design again throws away the margins that
the route stage's repair set on the old wiring, so it is now off by default (``ECO_ROUNDS``). The next attempt should
repair the one clock net before detailed routing, or route only the changed nets, which the router could not do from a
database read from disk (a million violations in a trial on run 04).

The IR drop is not repaired. The worst points lie on the MAC stores at the east edge (x = 198.5 to 206.9 um), at the
end of the M8 and M9 mesh, whose last strap pair is at x = 197.4 and 200 um. Run 04, with the stores 3 um further west,
read 2.39%. A query of the placed database over u_mac_multiplicand found, for each supply, 4 M5 straps, 6 M6 straps,
one M8 and one M9 strap, but no M7 strap and no via between M6 and M8, so the store's current runs along M6 to the M7
straps west of it. The macro grid needs its own M7 straps with vias up to M8.

Hand-off views
==============

The hand-off script (``flow/scripts/handoff.tcl``, one session a corner, as ``make handoff`` runs it) wrote the LEF,
the netlist, Liberty and SPEF at SS and FF and the SDC from this run's first final database. The two timing views keep
their corners apart: the clock-to-output of ``egress_valid`` at the smallest load reads 424.4 ps at SS and 260.7 ps at
FF. The views were not checked further, and they come from the database before the finish stage's last changes.
