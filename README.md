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

The block is not signed off. RTL freeze was declared at commit ec35423, the
last change to `rtl/`, and the outline was then fixed at 2,064 um by 1,290 um
from the area measured after the clock tree and hold repair of run r10
(specification, section 10.1). Two routed passes of the frozen RTL exist,
each a GDS from the committed scripts of its commit:

- r11 (flow of commit b37c3ef with the two fixes named in its record) had
  the whole `signoff run` (3 hours 13 minutes, SIGNOFF FAIL). Slow-corner
  setup missed by 1.175 ns on 471 endpoints, and two DRC decks were stopped
  at the time-out.
- r12 (flow of commit b9c3b27) repairs on heavier wires. Its sign-off run
  covered every group but DRC: setup misses by 0.771 ns on 82 endpoints,
  all in the forwarding loop, and hold, antennas, fanout and the SRAM pin
  limits pass.

After r12 the placement stage gained port buffers (`buffer_ports`); only its
placement has been run (45.4%, -0.692 ns with the heavier wires, floorplan
check, early sign-off and scan shift pass). `signoff/pending` lists every
miss of r12, and r11's DRC, with its figure. The table gives each target
against the measured figure, with the run that produced it.

| Target | Specification | Measured | Run | State |
|---|---|---|---|---|
| Bench on RTL, 12 runs | every run passes | 12 of 12 pass | sign-off r12 | met |
| SAD search throughput | at most 64 cycles per candidate | 64 | sign-off r12 | met |
| Latency, input register to write-back | at most 8 cycles | 8 (worst seen) | bench, r12 | met |
| Coverage, lines and branches | 90% | 100% and 100% | sign-off r12 | met |
| Mutants, all / control | 26 of 30 / 14 of 20 | pass | sign-off r12 | met |
| Gate-level runs, synthesized and final netlist | every run from every start | 22 of 24 (forward case fails) | sign-off r12 | open |
| No unknown control output after reset (Icarus) | 0 failures | 21 passed, 0 failed | CI | met |
| Scan shift through every chain, final netlist | every chain passes | 8 of 8 (553 to 554 flip-flops) | r12 | met |
| Cell count | about 32,000 (limit 64,000) | 43,724 without synthesis buffers | synthesis | above estimate |
| Outline | 1.6:1 at 46% | 2,064 x 1,290 um, 46.2% of the r10 area | r10 | fixed |
| Utilization, placed / routed | 46% | 45.3% / 48.1% | r12 | routed over |
| Global route overflow | 0 | 0 | r12 | met |
| Detailed route violations | 0 | 0 | r12 | met |
| Clock skew / insertion, slow | 0.6 ns / 2.7 ns | 0.356 / 2.082 ns | r12 | met |
| Clock skew / insertion, fast | 0.6 ns / 2.7 ns | 0.169 / 0.903 ns | r12 | met |
| Setup, slow corner, sign-off | no violation | -0.771 ns, 82 endpoints, TNS -16.2 ns | sign-off r12 | open |
| Hold, both modes, every corner, sign-off | no violation | pass | sign-off r12 | met |
| Register file read, setup / hold, slow | positive | +0.770 / +1.622 ns | r12 | met |
| Forwarding, setup / hold, slow | positive | -0.771 / +1.367 ns | r12 | open |
| Slew, capacitance, fanout | kit limits, fanout 8 | 5 pins over the slew limit by up to 0.09 ns | sign-off r12 | open |
| Port buffers | a buffer at every port | 146 ports without one; the flow now buffers 319 inputs and 133 outputs at placement, not yet routed | sign-off r12 | open |
| Antennas | none | pass | sign-off r12 | met |
| Static IR drop | 3% per rail | pass | sign-off r12 | met |
| LVS | clean | pass (SRAMs as black boxes) | sign-off r12 | met |
| DRC | clean | every deck that finished is clean; two flat single-core decks (latch-up and one of extra rules) were stopped at the 180-minute time-out; density not checked | sign-off r11 | open |
| Equivalence, crossings | pass | pass | sign-off r12 | met |

## Running

The test command is `make ci`, whose targets `.ci/run` runs in two lanes side
by side (the flow at 8 threads, the bench at 4 jobs), each with a log in
`build/ci/`. It runs the stage stamp check on a stand-in flow, the bench with
coverage and mutants, the four-state check, synthesis through placement with
the floorplan and scan check, the early sign-off on the placed database and
the scan shift simulation. It takes about 30 minutes with 8 threads, the
thread count that every recorded figure uses, because placements at other
counts differ.

Single stages are `make synth`, `floorplan`, `scan`, `pdn`, `place`, `cts`,
`groute`, `route` and `gds`; each saves a database under `build/flow/` and
restarts from the stage that changed. `make views` writes the hand-off views
(LEF, netlist, SDC, and SPEF and Liberty for each corner, each corner in its
own session). `make THREADS=8 signoff` rebuilds everything from a clean
checkout at the recorded thread count, runs
`signoff run signoff/vdp.toml` and then the project's own scripts: the scan
shift simulation on the final netlist, the four-state check, the clock tree
report (`scripts/clock_tree_report.tcl`), the register file read and
forwarding paths (`scripts/regfile_paths.tcl`) and utilization
(`scripts/utilization.tcl`), each at both corners where timing is involved.
It takes about three hours. The block is flat, so no timing across a
hierarchy is run. `make signoff` itself has not yet been run end to end from
a clean checkout; r11 and r12 were built stage by stage with the same
targets, and their sign-off and script runs were started by hand. `make cases` regenerates the test cases from the model.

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

- Slow-corner setup misses by 1.175 ns after routing (r11). The flow's
  placement estimate under-read the extracted wire capacitance by 18% on
  average and by up to 55% on the long nets into the operand registers, so
  repair stopped short. r12 repairs on heavier wires with a margin; whether
  that closes the gap is measured by its sign-off.
- The forwarding loop through the operand registers sets the clock, as the
  architecture expects, and still misses after routing.
- The timing ECO on the routed database (`flow/eco.tcl`) stopped inside the
  tool in both trials (RSZ-0074, and GRT-0229 for the same repair at global
  route), so it is not part of the main line.
- The forward case fails gate-level simulation from random starts. The RTL
  fails the same way when Verilator starts it from random values
  (`+verilator+rand+reset+2`), so some state that the model takes as 0 after
  reset is not reset in the RTL, or the model is wrong. It is not yet traced,
  and the RTL bench passes only because Verilator otherwise starts from 0.
  The only registers of the core without a reset are the E2 registers of the
  two multiply units (326 flip-flops). Starting them at 0 in a scratch copy
  of the RTL left the failure unchanged, so they are not its cause. The
  scratchpad's capture registers, which have no reset either, were not tried.
- Utilization after routing is 46.5% (r11), and the heavier repair of r12
  adds more, against the 46% target that fixed the outline.
- The cell count is about 37% above the 32,000-cell estimate, mainly from
  4,431 flip-flops against the planned 2,900 (DMA queues and crossing stages).
- The scan chains hold 553 or 554 flip-flops each, above the planned 400.
  The scan shift simulation checks chain length and polarity, not the order
  of flip-flops inside a chain.
- The flow leaves `scan_en` and `scan_mode` free during repair so that their
  trees are buffered; sign-off holds them by case analysis in each mode.
- The SRAMs are black boxes to LVS and have no antenna data; the flow places
  a diode beside every SRAM input and every gate an SRAM output drives, and
  the stricter antenna deck that would show the rest has not been run.
