# Rangeley-VDP

Rangeley-VDP is the execution datapath of a camera encoder processor's video
kernel engine. It takes one decoded bundle of up to four operations per cycle,
reads a flip-flop register file through eight read ports, executes in four
SIMD/VLIW slots (packed ALUs in all four, splittable multipliers with 40-bit
accumulators and SAD units in slots 0 and 1, shifters and scratchpad
load/store units in slots 2 and 3) and writes back through four write ports.
Six 256x32 SRAMs hold a 4 KB reference search window and two ping-pong
macroblock buffers, which a frame DMA fills over a 64-bit port. An AXI4-Lite
slave on the 70 MHz control clock gives status, bank mapping and debug access.
The block is implemented flat on IHP SG13G2 at 140 MHz (7.14 ns at the slow
corner).

![Routed layout of run r12](doc/layout_routed.png)

Routed layout of run r12 (commit b9c3b27): Metal2 to TopMetal1 from the
GDS, the six SRAMs in two rows along the south edge, the memory channel
between them and the logic above. Drawn by `scripts/gds_image.py` (`make
picture-routed`).

## Status

The block is not signed off. The latest complete sign-off is that of run
r13, the first `make THREADS=8 signoff` run end to end from a clean checkout
(flow of commit 0c829d1, RTL ec35423, 86 minutes): SIGNOFF FAIL. Setup at
the slow corner misses by 0.794 ns on 94 endpoints, all in the forwarding
loop, and the forward case fails gate-level simulation. Everything else
passes, DRC on the kit's main decks included (590 rules, no marker, 19
minutes). The failures of its electrical, DRC and record checks were only
pending rows under which nothing failed any more and runs/signoff.csv,
which held r12's figures.

After r13 the RTL gained a second copy of the operand registers for the
multiply, SAD, shift and memory units, and the flow places the forwarding
loop in one region (`flow/cluster.tcl`), buffers the register file clock gate
enables, repairs on wires 20% heavier with 0.1 ns of margin, runs a sizing
ECO on the routed database and carries no metal fill. Run r17 of that flow
is in progress. The forward case's cause was found (three loads of SRAM
words that nothing had written) and the case fixed. `signoff/pending` lists
every miss of r13 with its figure. The table gives each target against the
measured figure, with the run that produced it.

| Target | Specification | Measured | Run | State |
|---|---|---|---|---|
| Bench on RTL, 12 runs | every run passes | 12 of 12 pass | sign-off r13 | met |
| RTL bench from random initial values | every run passes | 24 of 24 (12 cases, 2 seeds) | fbecce5 | met |
| SAD search throughput | at most 64 cycles per candidate | 64 | sign-off r13 | met |
| Coverage, lines and branches | 90% | pass | sign-off r13 | met |
| Mutants, all / control | 26 of 30 / 14 of 20 | pass | sign-off r13 | met |
| Gate-level runs, synthesized and final netlist | every run from every start | 22 of 24 (forward case fails) | sign-off r13 | open |
| No unknown control output after reset (Icarus) | 0 failures | 21 passed, 0 failed | r13 | met |
| Scan shift through every chain, final netlist | every chain passes | 8 of 8 (553 to 554 flip-flops) | r13 | met |
| Cell count | about 32,000 (limit 64,000) | 90,937 synthesized, with buffers | sign-off r13 | above estimate |
| Outline | 1.6:1 at 46%, 2,064 x 1,290 um | die area and aspect goals pass | sign-off r13 | met |
| Utilization, routed | 46%, bound 46.5% | 48.21% | r13 | open |
| Global route overflow | 0 | 0 | r13 | met |
| Detailed route violations | 0 | 0 | r13 | met |
| Clock skew / insertion, slow | 0.6 ns / 2.7 ns | 0.346 / 2.083 ns | r13 | met |
| Clock skew / insertion, fast | 0.6 ns / 2.7 ns | 0.158 / 0.899 ns | r13 | met |
| Setup, slow corner, sign-off | no violation | -0.794 ns, 94 endpoints, TNS -17.95 ns | sign-off r13 | open |
| Hold, both modes, every corner, sign-off | no violation | pass | sign-off r13 | met |
| Register file read, setup / hold, slow | positive | +0.781 / +1.617 ns | r13 | met |
| Forwarding, setup / hold, slow | positive | -0.794 / +1.367 ns | r13 | open |
| Hold buffers on read or forwarding paths | none | 0 of 452 | r13 | met |
| Slew, capacitance, fanout, port buffers | kit limits, fanout 8, a buffer at every port | pass | sign-off r13 | met |
| Antennas | none | pass | sign-off r13 | met |
| Static IR drop | 3% per rail | pass (VDD 0.049%, VSS 0.071%) | sign-off r13 | met |
| LVS | clean | pass (SRAMs as black boxes) | sign-off r13 | met |
| DRC, main decks | clean | no marker (590 rules) | sign-off r13 | met |
| DRC, extra rules | clean | run apart (`signoff/drc_extra.toml`), see below | r13 | open |
| Equivalence, crossings | pass | pass | sign-off r13 | met |

The main sign-off leaves the kit's extra rules out (`extra_rules = false`),
as at a release of a block over 10,000 cells. On r11 two of their flat
single-core decks (latch-up LU.c and LU.c1, and one of 179 extra rules) had
not finished after 180 minutes. On r13 they run apart from
`signoff/drc_extra.toml`; their time is in runs/. The block carries no
metal fill from r17 on: the chip fills the die and checks density, and
TopMetal2 is left to it. r13 still carried the platform's fill, TopMetal2
included, so its GDS must not be handed over.

## Running

The test command is `make ci`, whose targets `.ci/run` runs in two lanes side
by side (the flow at 8 threads, the bench at 4 jobs), each with a log in
`build/ci/`. It runs the stage stamp check on a stand-in flow, the bench with
coverage and mutants, the four-state check, the RTL bench from random
initial values, synthesis through placement with the floorplan and scan
check, the early sign-off on the placed database and the scan shift
simulation. It took 19 minutes on a shared machine before the random-start
bench joined it. Every recorded figure uses 8 threads, because placements at
other counts differ.

Single stages are `make synth`, `floorplan`, `scan`, `pdn`, `place`, `cts`,
`groute`, `route`, `eco` and `gds`; each saves a database under
`build/flow/`. A stamp beside each output (`build/flow/stamps/`) holds the
hashes of the scripts, constraints and settings that it was built from and of
its input stage, so a stage is redone only when the content of an input
changed, not its date, and a build folder restored into a new checkout is
reused. `make adopt-stamps` stamps a build made before the stamps.

`make views` writes the hand-off views from the final database: the LEF
abstract, the scan-inserted netlist with its chain file, and for each corner
the SPEF, the Liberty of both modes and the boundary SDC of both modes, each
corner in its own session. `make check-views`, `pin-table` and `readback`
check the abstract, write the pin table of the integration notes and read
the views back as the chip does (runs/readback.rst).

`make THREADS=8 signoff` rebuilds everything from a clean checkout at the
recorded thread count, runs `signoff run signoff/vdp.toml` and then the
project's own scripts: the scan shift simulation on the final netlist, the
four-state check, the RTL bench from random starts, the clock tree report
(`scripts/clock_tree_report.tcl`), the register file read and forwarding
paths (`scripts/regfile_paths.tcl`), the hold buffers
(`scripts/hold_buffers.tcl`), the forwarding loop report
(`scripts/loop_report.tcl`) and utilization (`scripts/utilization.tcl`),
each at both corners where timing is involved. Every script runs even when
one fails. It took 86 minutes on r13. `signoff run signoff/drc_extra.toml
--only drc` runs the kit's extra DRC rules on their own. The block is flat,
so no timing across a hierarchy is run. `make cases` regenerates the test
cases from the model.

The project needs these tools, which it does not install: the `signoff`
command (the project's sign-off; only SIGNOFF PASS counts as signed off),
OpenROAD-flow-scripts in `$FLOW_HOME`, OpenROAD, Yosys with `read_slang`,
Verilator, Icarus Verilog, KLayout, Python 3 and the IHP SG13G2 kit in
`$PDK_ROOT`.

## Layout of the repository

| Folder | Content |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `vdp_pkg.sv` holds `NUM_REGS` and the encoding |
| `doc/` | specification, interface, design review table, integration notes |
| `model/` | Python reference model and the case generator |
| `tests/cases/` | generated test cases; `tests/xcheck/` the four-state check, `tests/scan/` the scan shift simulation, `tests/paths/` notes on the path and utilization scripts |
| `tb/` | self-checking top-level testbench |
| `constraints/` | `func.sdc` and `shift.sdc` |
| `flow/` | ORFS synthesis settings and the project's Tcl stages |
| `scripts/` | floorplan and scan check, clock tree, register file paths, utilization, layout pictures |
| `signoff/` | sign-off configuration, locked limits and the pending list |
| `runs/` | run table and records |

## Known weaknesses

- The forwarding loop through the operand registers sets the clock, as the
  architecture expects, and still misses after routing (-0.794 ns on r13).
  Its worst path has 29 stages, eight of them repair buffers. Placing the
  loop as one region brought it from -0.692 to -0.382 ns at placement on the
  same netlist (runs/r14_loop_region.rst); whether that holds after routing
  is measured by r17.
- The timing ECO on the routed database sizes cells and swaps pins with
  extracted parasitics and then routes every signal net again along the
  global route guides. Routing only the changed nets in a new session
  failed (DRT-1010 on the router's own off-grid jogs at SRAM and port pins,
  then hundreds of thousands of violations), so each ECO costs a whole
  detailed route. On r13's database the resizer read -0.716 ns after sizing, from -0.787 ns (runs/eco_trials.rst).
- The repair inside incremental global routing was dropped after it ran for
  over 30 minutes on r17; long wires are repaired at placement and after the
  tree only.
- Utilization after routing is 48.21% (r13) against the 46% target, and the
  region and the second operand register copy add more on r17.
- The cell count is well above the 32,000-cell estimate, mainly from the
  flip-flops of the DMA queues and crossing stages.
- The scan chains hold 553 or 554 flip-flops each, above the planned 400.
  The scan shift simulation checks chain length and polarity, not the order
  of flip-flops inside a chain.
- The flow leaves `scan_en` and `scan_mode` free during repair so that their
  trees are buffered; sign-off holds them by case analysis in each mode. The
  flow's own reports therefore list `scan_en` to clock gate paths that
  sign-off does not time.
- The SRAMs are black boxes to LVS and have no antenna data; the flow places
  a diode beside every SRAM input and every gate an SRAM output drives, and
  the stricter antenna deck that would show the rest has not been run.
- The register file path report covers the slow and fast corners only; the
  flow's corner table has no typical corner.
