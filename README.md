# BEREA-CPE

BEREA-CPE is the multithreaded record-processing crypto engine of a VPN processor, hardened as one flat ASAP7 block at
966.8 MHz. Eight hardware threads share a microcode store and issue one 64-bit microinstruction per cycle in round-robin
slots to a standard-cell register file, a 32-bit ALU, an AES-128/256 round unit with composite-field S-boxes and two blocks
in flight, and a 32x32 dual-field multiply-accumulate unit for GHASH and Montgomery products up to 4,096 bits. Records and
configuration packets enter on a 128-bit ingress stream, results leave on a 128-bit egress stream, and a 16-bit completion
port reports each record. Eight SRAM macros hold the microcode, thread state, round keys, the record buffer and the
multiplier's operands.

![Routed layout of run 04](runs/run04_layout.png)

The picture is the routed layout of run 04 on its 205 x 157.7 um outline, streamed to GDS: the SRAM macros stand along the
north edge and the monitor keep-out is in the southwest corner.

## Status

The block is **not signed off**. The RTL, model, testbench and the whole flow to GDS are in place, and the figures below come
from runs 01 to 04. Run 04 routed with no router violation on the 205 x 157.7 um outline, which its area then replaced by
208 x 160 um. The full `make signoff` run from a clean checkout has not been made, RTL freeze is not declared, and
signoff/pending lists every open item.

## Targets and results

The table compares the targets of the specification with the measured results and names the run behind each figure.

| Target | Required | Measured | Source |
|---|---|---|---|
| Engine clock | 966.8 MHz (1.0343 ns) at SS 0.63 V 100 C, 5% OCV | +16.4 ps setup at SS and +0.1 ps hold at FF after routing, no failing endpoint | run 04, the flow's own extraction, both corners |
| Clock tree | insertion at most 300 ps, port-register skew at most 30 ps (SS) | after global route: mean 284.1 ps, latest 313.8 ps (miss), port registers within 19.7 ps of the mean; tree slew up to 103 ps | run 04, scripts/check_clock_tree.tcl |
| Throughput, eight threads AES-128-GCM | at most 16 cycles a block | 15.98 cycles a block | bench `+test=workload` |
| Fetch to ALU register write | at most 7 cycles | 6 cycles | bench `+test=dependent` (exact cycle count) |
| Size | about 50,000 cells, THREADS 8 | 70,286 cells after synthesis (62,914 without buffers), THREADS 8 | run 02 |
| SLVT share | at most 25% of cells | 0.2% after placement | run 03 |
| Utilization, core less keep-out | 54% | 52.5% after placement (50.0% of the whole core) | run 03 |
| Outline | 1.3:1, wider than tall | 208 x 160 um, derived from run 04's routed area; runs 03 and 04 used 205 x 157.7 um | flow/scripts/outline.tcl |
| Keep-out | southwest, 1/5 width by 1/4 height, no cells or M1-M4 routing | 41 x 39.4 um, empty, M1-M4 blocked | scripts/check_floorplan.tcl, run 03 |
| Pins | ingress west, egress and completion east | all 310 on their sides | scripts/check_floorplan.tcl, run 03 |
| Scan | full scan, 8 chains within 5% | 8 chains of 1,218 flops | run 03 |
| Setup and hold, SS, TT and FF, both modes, sign-off extraction | no negative slack | +17.5 ps setup, +3.9 ps hold | run 04, `signoff --only slack` |
| Slew, capacitance | Liberty limits | 53 pins over the 320 ps slew limit (worst 362.7 ps), one pin 0.6 fF over its load limit | run 04, `signoff --only electrical` |
| DRC, LVS | no error | both pass | run 04, `signoff --only drc,lvs` |
| Static IR drop | at most 2.5% per rail | not measured | needs the power and ir checks on a routed database |
| Register-file slack | no negative slack | read +516.9 ps, writeback +109.8 ps setup at SS, +6.7 ps hold at FF | run 04 extracted, scripts/regfile_report.tcl |
| Coverage | 90% of lines and branches | 99.2% of lines, 98.9% of branches | `signoff --only coverage` |
| Mutants | 26 of 30, 14 of 20 in control | 28 of 30, 18 of 20 | `signoff --only mutants` |
| Full sign-off | SIGNOFF PASS | not run in one piece; lock, design, bench, coverage, mutants (CI) and the layout, decks and timing groups on run 04 pass except electrical; gatesim, equiv, rtl, crossings, power and ir not run | `make ci`, run 04 |

The block is flat, so sign-off's timing is already the flat timing of the whole design.

## Tools

The project needs the installed `signoff` command (the project's sign-off), OpenROAD and OpenROAD-flow-scripts with the ASAP7
platform (`$FLOW_HOME`), Yosys with read_slang, Verilator, Icarus Verilog, KLayout with its Python module (`$PYTHON_EXE`),
and Python 3 with pytest. `.ci/run` installs pytest, the one package that the machine lacks.

## Use

The test command is:

    bash .ci/run

It runs the model's tests, checks that the committed test cases are what the generator writes, runs `signoff` on lock,
design, bench and mutants, the four-state simulation, the flow through placement, the floorplan and scan check, the SLVT
count and `signoff --early` on the placed database.

| Target | What it does |
|---|---|
| `make synth`, `make cells` | synthesis at the slow corner, cells by unit |
| `make floorplan pdn scan place` | the layout stages, each saving a database under build/flow |
| `make bench`, `make mutants` | sign-off's bench and mutant checks |
| `make early`, `make check-floorplan` | constraints on the placed database, floorplan and scan targets |
| `make four-state`, `make scan-shift`, `make regfile-report`, `make slvt-share` | the project's own checks |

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
