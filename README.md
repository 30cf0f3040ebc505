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

![Placement of run r08](doc/layout_place.png)

Placement of run r08 (commit c639180): standard-cell density in blue, the six
SRAMs in red, the 458 signal pins along the north edge in green. Drawn by
`scripts/layout_image.py` (`make picture`).

## Status

The block is not signed off. The RTL, specification, model, testbench and the
flow through placement are in place, and CI passes on them. After placement
the slow corner misses setup by 0.198 ns (TNS -2.9 ns, run r08 on commit
c639180), within the
placement target of about 5% of the period. RTL freeze has not been declared, so the
outline is still the first sizing in `flow/floorplan.tcl`. No clock tree,
route or GDS of the current RTL has been signed off, and no whole `signoff
run` has been made yet.

The table gives each target against the measured figure, with the run and the
commit that produced it.

| Target | Specification | Measured | Run, commit | State |
|---|---|---|---|---|
| Bench on RTL, 12 runs | every run passes | 12 of 12 pass | r07, ec35423 | met |
| SAD search throughput | at most 64 cycles per candidate | 64 | workload run, r07, ec35423 | met |
| Latency, input register to write-back | at most 8 cycles | 8 (worst seen) | memory and dma runs, r07, ec35423 | met |
| Coverage, lines and branches | 90% | 100% and 100% | r07, ec35423 | met |
| Mutants, all / control | 26 of 30 / 14 of 20 | 30 of 30 / 20 of 20 | r07, ec35423 | met |
| No unknown control output after reset (Icarus) | 0 failures | 21 passed, 0 failed | r07, ec35423 | met |
| Scan shift through every chain | every chain passes | 8 of 8 (553 to 554 flip-flops) | r07, ec35423 | met |
| Cell count | about 32,000 | 43,724 without synthesis buffers (NUM_REGS = 16) | r07, ec35423 | above estimate |
| Setup at placement, slow corner | within about 5% (-0.36 ns) | -0.198 ns, TNS -2.9 ns | r08, c639180 | met |
| Hold at placement (ideal clocks) | 0 | +0.030 ns slow, -0.019 ns fast | r07, ec35423 | open until the tree |
| Utilization | 46% | 45.0% after placement | r08, c639180 | outline not yet refit |
| Outline | 1.6:1, wide edge north | 2032 x 1270 um die | r07 | first sizing |
| Early sign-off on the placed database | pass | lock, sdc, constrained, exceptions pass | r08, c639180 | met |
| Clock skew / insertion | 0.6 ns / 2.7 ns | 1.42 ns skew, up to 2.41 ns latency | r05, a9fe6dc (older RTL) | open |
| Global route overflow | 0 | 1,950 over the middle SRAM column | r05, a9fe6dc (older RTL) | open |
| Setup and hold, routed, all corners and modes | no violation | not run | none | open |
| Static IR drop | 3% per rail | not run | none | open |
| DRC, LVS, antennas | clean | not run | none | open |

## Running

The test command is `make ci` (what `.ci/run` calls). It runs the bench with
coverage and mutants, the four-state check, synthesis through placement with
the floorplan and scan check, and the early sign-off on the placed database.
It takes about 20 minutes with 8 threads, the thread count that every
recorded figure uses, because placements at other counts differ. Single stages are `make synth`,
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

- The forwarding loop still sets the clock: -0.198 ns after placement (r08),
  but -0.651 ns without the buffering repair (r07) and +1.5 ns in one
  placement at 4 threads (r04), so its slack depends on where the placer puts
  the operand registers. The repair removes chains of rebuffer cells that the
  tool strings onto side inputs.
- The cell count is about 30% above the 32,000-cell estimate even at the
  smallest legal register file, mainly from 4,419 flip-flops against the
  planned 2,900 (DMA queues and the crossing stages take about 1,300).
- One mutant survived at earlier draws (`dbg_valid` in `vdp_ctrl_regs.sv`
  never reset). Reading the RTL, it clears at the first edge inside any core
  reset and has no visible effect, but this was not shown by a simulation.
- The scan chains hold 553 or 554 flip-flops each (eight chains), above the
  planned 400, because the flip-flop count is higher. The scan shift
  simulation checks chain length and polarity, not the order of flip-flops
  inside a chain.
- The flow leaves `scan_en` and `scan_mode` free during repair so that their
  trees are buffered; sign-off holds them by case analysis in each mode.
