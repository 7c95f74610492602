=====================================================
Run 05: first make signoff from a clean checkout
=====================================================

Run 05 was the first run of ``make signoff NUM_CORES=8`` from a fresh clone, on the fixed 208 x 160 um outline. The
clone was made at commit ed3f356 and moved to 01599a1 before the finish stage started, a change to
``flow/scripts/finish.tcl`` alone, so every earlier stage ran on unchanged inputs. The run went through every stage and
every check, and its misses decided the last changes of the flow and the own scripts.

Flow
====

Synthesis gave the same netlist as runs 02 to 04 (70,286 cells). The stages took about two hours in all, 85 minutes of
it in detailed routing. The figures in the following table are from the flow's own reports.

============================ =============== ================
Item                         Stage           Figure
============================ =============== ================
Setup WNS, SS                placement       +1.1 ps
Mean register clock arrival  clock tree      271.6 ps SS, 189.6 ps FF
Hold buffers                 clock tree      1,022
Overflow                     global route    0 (22.8% of resources)
Setup WNS, SS                global route    -132.0 ps, then +1.4 ps after two repair rounds
Hold WNS, FF                 global route    +3.7 ps after the repair rounds
Router violations            detailed route  18,912, 2,601, 1,576, 47, 1, 1, 0
Slew and load misses         extracted       0
Setup WNS, SS                extracted       -23.8 ps at u_state/u_macro/wd_in[72]
Hold WNS, FF                 extracted       -0.7 ps at u_mac/u_sequencer/g_entry[5].b[6]/SI
============================ =============== ================

The slew and load margins of the global-route repair (15% and 10%) left no extracted slew or load miss, against 53 pins
in run 04, so the finish stage's repair of nets over a limit had nothing to do.

Sign-off
========

The run ended in ``SIGNOFF FAIL``: 15 checks passed, and gatesim, equiv, crossings, power and electrical failed only
because their rows in signoff/pending had nothing left under them. The real misses were these.

.. code-block:: text

   fail setup/func/SS: -0.023849 ns, u_aes/select_valid$_SDFF_PN0_/QN to u_state/u_macro/wd_in[72]
   fail hold/func/FF: -0.000661 ns, u_mac/select_first$_DFF_P_/QN to u_mac/u_sequencer/g_entry[5].b[6]$_DFF_P_/SI
   fail rules/Min_Area/M2: 24622 in build/signoff_full/routing/violations.txt
   note: no wire has a patch: extract_parasitics drops them, so write the database and the DEF before it
   fail rule/V1.M2.EN.2: 20865 of 'enclosure of V1 by M2 on one side : 5nm'
   fail gds/wires: 9 wires, vias or pins of the database are missing from the GDS
   fail slew/func/TT: 93.722 ps (at most 60), u_mac/u_ghash/g_queue[5].data[39]$_DFF_P_/CLK; 20 of 9744 pins over
   fail drop/VDD: 3.9077 % (at most 2.5), 27.4 mV at u_mac_multiplicand/u_macro (202.694, 140.64)
   fail registers: 2041 of 9683 registers' next states differ from the RTL

Diagnosis and fixes:

- The finish stage extracted the routed database before it wrote the final database and DEF, and extraction drops the
  router's patches, so routing and DRC read thousands of minimum-area and enclosure errors. The views are now written by
  a session of their own (``flow/scripts/views.tcl``) that extracts only after writing.
- Setup and hold are now repaired on extracted parasitics by threshold-flavour swaps, which keep every footprint and
  wire. On this database 11 cells to SLVT and 12 to RVT took setup from -23.8 to +6.0 ps and hold from -0.7 to +2.6 ps.
- The RTL check failed because Yosys inferred the small command queues as memories, widened them and renamed their
  flops, so that a flop of the netlist carried the name of another bit of the RTL. Runs of the check on synthesized
  netlists alone, one change at a time, gave 2,507 differing registers as before, 385 with arrays kept as registers, 1
  with the five state registers kept in their declared encoding, 4 with the completion queue as a packed array, and none
  once the constant top bit of the event word was no longer stored. Those changes went into the RTL and synthesis ahead
  of run 06.
- The 9 missing GDS wires match the 9 warnings of KLayout's DEF reader about joined paths with short end segments,
  3 nm router stubs with no end extension, which the next section traces to the same lost patches.
- The worst clock-pin slew at TT is on the gated branch of one GHASH queue entry, whose ten flops spread over
  45 x 23 um. The placement estimate gives 57 ps there, against 94 ps extracted. Clock trees built from this placement
  with other cluster sizes, cluster diameters and buffer lists gave the same worst pin and slew.
- The worst IR drop is on the MAC store at the east edge (x = 198.5 to 206.9 um), at the end of the M8 and M9 mesh,
  whose last strap pair lies at x = 197.4 and 200 um, and the standard cells in the northeast corner read 19.4 mV
  (2.8%). Run 04, 3 um narrower and with the stores 3 um further west, read 2.39%. The fix is not yet made.

The project's own scripts also failed for their own reasons: the scan-shift simulation had no model of the tree's
ICGx2_ASAP7_75t_SL, the register-file report and the clock-tree check looked for sign-off's parasitics in the wrong
folder, and the floorplan check counted filler cells in the utilization (95.5%). All three were corrected.

Finish stage again
==================

The corrected finish stage (repair on extracted parasitics, then views from a session of its own) was run again on run
05's routed database, and sign-off's routing, drc, lvs and slack checks were run on its result (``--only``). All four
passed, with 47 flavour swaps:

.. code-block:: text

   [INFO FLW-0066] setup pass 1: 14 paths short of 8 ps, 27 cells to SLVT, WNS 8.3 ps
   [INFO FLW-0068] hold pass 1: 10 paths short of 3 ps, 20 cells to RVT, hold WNS 2.8 ps
   PASS  lvs          7 of 7 items passed
   PASS  slack        36 of 36 items passed
   PASS  routing      6 of 6 items passed
   PASS  drc          3 of 3 items passed
   figures: wire_length_um=5.1931e+05 period_ns=1.0343 setup_slack_ns=0.026443 hold_slack_ns=0.003377

The 9 missing GDS wires were gone as well: with the patches kept, KLayout's DEF reader gave no warning about joined
paths, so the 3 nm stubs were what was left of patches that extraction had removed.
