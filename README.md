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

![Placement of run r03](doc/layout_place.png)

Placement of run r03 (RTL a9fe6dc): standard-cell density in blue, the six
SRAMs in red, the 458 signal pins along the north edge in green. Drawn by
`scripts/layout_image.py`.

## Status

The block is not signed off. The RTL, specification, model, testbench and the
flow through placement are in place; the placed design misses setup at the
slow corner on the forwarding loop. RTL freeze has not been declared, so the
outline is still the first sizing in `flow/floorplan.tcl`. No clock tree,
route or GDS of the current RTL has been signed off, and no whole `signoff
run` has been made yet.

The table gives each target against the measured figure, with the run and the
commit that produced it.

| Target | Specification | Measured | Run, commit | State |
|---|---|---|---|---|
| Bench on RTL, 12 runs | every run passes | 12 of 12 pass | `make bench`, a9fe6dc | met |
| SAD search throughput | at most 64 cycles per candidate | 64 | workload run, a9fe6dc | met |
| Latency, input register to write-back | at most 8 cycles | 8 (worst seen) | memory and dma runs, a9fe6dc | met |
| Coverage, lines and branches | 90% | 100% and 100% | `make bench`, a9fe6dc | met |
| Mutants, all / control | 26 of 30 / 14 of 20 | 29 of 30 / 20 of 20 | `make bench`, a9fe6dc | met |
| No unknown control output after reset (Icarus) | 0 failures | 21 passed, 0 failed | `make xcheck`, fcecfb4 | met |
| Cell count | about 32,000 | 41,252 without synthesis buffers (NUM_REGS = 16); 44,425 at 24 | r02, a9fe6dc | above estimate |
| Setup at placement, slow corner | within about 5% (-0.36 ns) | -0.932 ns, TNS -100.3 ns | r03, a9fe6dc | open |
| Hold at placement (ideal clocks) | 0 | +0.032 ns slow, -0.019 ns fast | r03, a9fe6dc | open until the tree |
| Utilization | 46% | 44.1% after placement | r03, a9fe6dc | outline not yet refit |
| Outline | 1.6:1, wide edge north | 2032 x 1270 um die | r03 | first sizing |
| Early sign-off on the placed database | pass | lock, sdc, constrained, exceptions pass | `make early`, a9fe6dc | met |
| Clock skew / insertion | 0.6 ns / 2.7 ns | not measured on this RTL | none | open |
| Setup and hold, routed, all corners and modes | no violation | not run | none | open |
| Static IR drop | 3% per rail | not run | none | open |
| DRC, LVS, antennas | clean | not run | none | open |

## Running

The test command is `make ci` (what `.ci/run` calls). It runs the bench with
coverage and mutants, the four-state check, synthesis through placement with
the floorplan and scan check, and the early sign-off on the placed database.
It takes about 35 minutes with 8 threads. Single stages are `make synth`,
`floorplan`, `scan`, `pdn`, `place`, `cts`, `groute`, `route` and `gds`; each
saves a database under `build/flow/` and restarts from the stage that changed.
`make cases` regenerates the test cases from the model.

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
| `tests/cases/` | generated test cases; `tests/xcheck/` the four-state check |
| `tb/` | self-checking top-level testbench |
| `constraints/` | `func.sdc` and `shift.sdc` |
| `flow/` | ORFS synthesis settings and the project's Tcl stages |
| `scripts/` | floorplan and scan check, layout picture |
| `signoff/` | sign-off configuration, locked limits and the pending list |
| `runs/` | run table and records |

## Known weaknesses

- The forwarding loop misses setup by 0.93 ns after placement. The ALU takes
  about 5.8 ns against its 3.3 ns budget after ABC's mapping.
- The cell count is about 30% above the 32,000-cell estimate even at the
  smallest legal register file, mainly from 4,419 flip-flops against the
  planned 2,900 (DMA queues and the crossing stages take about 1,300).
- One mutant survives at seed 0 (`dbg_valid` in `vdp_ctrl_regs.sv` never
  reset). Reading the RTL, it clears at the first edge inside any core reset
  and has no visible effect, but this was not shown by a simulation.
- The scan chains hold 552 or 553 flip-flops each (eight chains), above the
  planned 400, because the flip-flop count is higher. No scan shift
  simulation has been run yet.
- The flow leaves `scan_en` and `scan_mode` free during repair so that their
  trees are buffered; sign-off holds them by case analysis in each mode.
