# BEREA-CPE

BEREA-CPE is the multithreaded record-processing crypto engine of a VPN processor, hardened as one flat ASAP7 block at
966.8 MHz. Eight hardware threads share a microcode store and issue one 64-bit microinstruction per cycle in round-robin
slots to a standard-cell register file, a 32-bit ALU, an AES-128/256 round unit with composite-field S-boxes and two blocks
in flight, and a 32x32 dual-field multiply-accumulate unit for GHASH and Montgomery products up to 4,096 bits. Records and
configuration packets enter on a 128-bit ingress stream, results leave on a 128-bit egress stream, and a 16-bit completion
port reports each record. Eight SRAM macros hold the microcode, thread state, round keys, the record buffer and the
multiplier's operands.

![Routed layout of run 06](runs/run06_layout.png)

The picture is the routed layout of run 06 on the fixed 208 x 160 um outline, streamed to GDS: the SRAM macros stand along
the north edge and the monitor keep-out is in the southwest corner.

## Status

The block is **not signed off**. `make signoff` ran from a clean checkout as run 06 and ended in SIGNOFF FAIL, with the
misses listed below and in signoff/pending. The block is flat, so sign-off's timing is already the flat timing of the whole
design.

RTL freeze is declared at commit b0563b6, the last change to rtl/. Run 06 is the freeze run. The fixed outline is
208 x 160 um (1.30:1, die area 33,280 um2), derived from the routed area of run 04 for 54% utilization on the core less the
keep-out, and run 06 routed at 54.1% on it. After the freeze an RTL change needs a reason from a report, a review or a
failing test, recorded in its commit.

Open items after run 06 (signoff/pending has each with its figure):

- Setup at SS misses by 9.8 ps on 7 paths into the state store's data inputs.
- 344 register clock pins are over sign-off's 60 ps at TT, 13 clock pins are over the 320 ps slew limit, and the project's
  clock-tree check reads a latest arrival of 377.3 ps against the planned 300 ps.
- One gate output drives 24.5 fF against its 23.04 fF limit.
- Static IR drop is 3.91% on VDD and 3.26% on VSS at the east MAC store, against 2.5%.

All of the timing and clock misses trace to one clock net, clknet_5_24_0_clk_regs, which routed with 5.8 kOhm of wire and
reads 400 ps at its 13 leaf buffers. A repair of that net followed by a full reroute of the design made the result worse
(73 nets over a limit, hold -63.8 ps at FF), so that round is off by default (runs/run06.rst). The IR drop needs M7 straps and vias up to M8 over the east column of MAC stores, which the grid leaves out.
Runs 05 and 06 are described in runs/run05.rst and runs/run06.rst.

## Targets and results

The table compares the targets of the specification with the measured results and names the run behind each figure.

| Target | Required | Measured | Source |
|---|---|---|---|
| Engine clock | 966.8 MHz (1.0343 ns) at SS 0.63 V 100 C, 5% OCV | -9.8 ps setup at SS on 7 endpoints (miss), +4.5 ps hold at FF; shift mode +2.18 ns setup | run 06, sign-off extraction, both modes, SS, TT and FF |
| Clock tree | insertion at most 300 ps, port-register skew at most 30 ps (SS) | mean 259.1 ps, latest 377.3 ps (miss), port registers within -14.1 to +5.7 ps of the mean | run 06, scripts/check_clock_tree.tcl on sign-off's parasitics |
| Clock edges | sign-off's 60 ps at every register clock pin (TT) | 344 of 9,726 pins over, worst 310.8 ps (miss) | run 06, `signoff` clocks |
| Throughput, eight threads AES-128-GCM | at most 16 cycles a block | 15.98 cycles a block | run 06, bench `+test=workload` |
| Fetch to ALU register write | at most 7 cycles | 6 cycles | bench `+test=dependent` (exact cycle count) |
| Size | about 50,000 cells, THREADS 8 | 70,607 (63,281 without buffers and ties) cells after synthesis, THREADS 8 | run 06 |
| SLVT share | at most 25% of cells | 1.9% (1,474 of 76,804 cells) | run 06, scripts/slvt_share.tcl |
| Utilization, core less keep-out | 54% | 54.1% routed | run 06, scripts/check_floorplan.tcl |
| Outline | 1.3:1, wider than tall | 208 x 160 um, die area 33,280 um2 | fixed at RTL freeze |
| Keep-out | southwest, 1/5 width by 1/4 height, no cells or M1-M4 routing | 41.6 x 40 um, empty, M1-M4 blocked | run 06, scripts/check_floorplan.tcl |
| Pins | ingress west, egress and completion east | all on their sides | run 06, scripts/check_floorplan.tcl |
| Scan | full scan, 8 chains within 5% | 8 chains of 1,215 or 1,216 flops, all 9,726 flops; shift simulation passes | run 06, scripts/scan_shift.sh |
| Slew, capacitance | Liberty limits | 13 pins over 320 ps (worst 403.1 ps at FF), one pin at 24.5 fF against 23.04 fF (miss) | run 06, `signoff` electrical |
| DRC, LVS, routing | no error | no error: drc, lvs and routing pass | run 06, `signoff` drc, lvs, routing |
| Static IR drop | at most 2.5% per rail | 3.91% on VDD, 3.26% on VSS (miss) | run 06, `signoff` ir |
| Register-file slack | no negative slack | 1,826.7 um2, 2,048 flops; read +476.3 ps and writeback +67.5 ps setup at SS, +4.5 ps hold at FF | run 06, scripts/regfile_report.tcl |
| RTL against netlist | proved equal | every register and output proved, 6 of 30,520 compare points on random cycles; final netlist proved equal to the synthesized one | run 06, `signoff` rtl and equiv |
| Coverage | 90% of lines and branches | 99.2% of lines, 98.9% of branches | run 06, `signoff` coverage (also in CI) |
| Mutants | 26 of 30, 14 of 20 in control | 28 of 30, 18 of 20 | run 06, `signoff` mutants (also in CI) |
| Full sign-off | SIGNOFF PASS | SIGNOFF FAIL: 18 checks pass; slack, clocks, electrical and ir miss | run 06, `make signoff` |

## Tools

The project needs the installed `signoff` command (the project's sign-off), OpenROAD and OpenROAD-flow-scripts with the ASAP7
platform (`$FLOW_HOME`), Yosys with read_slang, Verilator, Icarus Verilog, KLayout with its Python module (`$PYTHON_EXE`),
and Python 3 with pytest. `.ci/run` installs pytest, the one package that the machine lacks.

## Use

The test command is:

    bash .ci/run

It runs the model's tests, checks that the committed test cases are what the generator writes, runs `signoff` on lock,
design, bench, coverage and mutants, the four-state simulation, the flow through placement, the floorplan and scan check,
the SLVT count and `signoff --early` on the placed database.

`make signoff` rebuilds everything from a clean checkout to GDS (about two and a half hours on 8 threads, with 30 GB of
memory in detailed routing), runs `signoff run signoff/berea_cpe.toml --record` in both modes at every corner, then the
project's own checks, and fails at the end if any of them failed.

| Target | What it does |
|---|---|
| `make synth`, `make cells` | synthesis at the slow corner, cells by unit |
| `make floorplan pdn scan place cts route finish gds` | the layout stages, each saving a database under build/flow |
| `make signoff` | the whole flow, sign-off and the own checks |
| `make handoff` | GDS, LEF, Liberty at SS and FF, netlist, SPEF and SDC under build/handoff |
| `make bench`, `make mutants` | sign-off's bench and mutant checks |
| `make early`, `make check-floorplan` | constraints on the placed database, floorplan and scan targets |
| `make four-state`, `make scan-shift`, `make regfile-report`, `make slvt-share`, `make clock-tree` | the project's own checks |

## Layout of the repository

| Folder | Contents |
|---|---|
| rtl/ | SystemVerilog RTL, one module per file |
| sim/ | behavioural models of the SRAM macros and the clock gate cell |
| tb/ | self-checking top-level testbench |
| model/ | Python reference model, microcode programs and the test case generator |
| tests/ | model tests, generated cases (tests/cases) and known-answer figures (tests/fixtures) |
| constraints/ | SDC of both modes |
| flow/ | synthesis settings and the layout stages |
| scripts/ | the project's own checks |
| signoff/ | sign-off configuration, locked limits and the list of open items |
| doc/ | specification, interface reference, integration notes and design review |
| runs/ | run table, run records and pictures |
