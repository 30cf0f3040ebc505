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

![Routed layout of run r17](doc/layout_routed.png)

Routed layout of run r17 (flow of commit 733a427, RTL fbecce5): Metal2 to
TopMetal1 from the GDS, the six SRAMs in two rows along the south edge, the
memory channel between them and the logic above. Drawn by
`scripts/gds_image.py` (`make picture-routed`).

## Status

The block is not signed off, and no release is declared. Two complete
`make THREADS=8 signoff` runs exist from clean checkouts:

- r13 (flow of 0c829d1, RTL ec35423) is the best routed database: SIGNOFF
  FAIL on setup alone, -0.794 ns at the slow corner on 94 endpoints, all in
  the forwarding loop, and on the forward gate-level case, whose cause was
  found afterwards. Hold, electrical, antennas, routing, LVS, IR drop and
  DRC on the kit's main decks pass. Its GDS still carries the platform's
  metal fill, TopMetal2 included, so it must not be handed over.
- r17 (flow of 733a427, RTL fbecce5) is the flow at the head of this
  repository: SIGNOFF FAIL on setup (-1.078 ns on 592 endpoints), hold
  (-0.247 ns, fast corner), electrical, clock slew, routing, antennas and
  one DRC marker. It confirmed the RTL change (bench, coverage, mutants,
  equivalence and every gate-level run, the forward case included) and the
  flow without fill, and it regressed the physical checks, as
  runs/r17_region_duplicate_eco.rst explains: the long wires from the north
  registers into the loop's region lost the repair at global route, and the
  ECO's reroute of every net left minimum-area, antenna and hold misses.

`signoff/pending` lists every miss of r17 with its figure and r13's where
it differs. The table gives each target against the measured figures of
both runs. `signoff run signoff/vdp.toml --release` on r17's build ended
SIGNOFF FAIL with the same failures, and runs/signoff.csv was written from
r17 by `--record`. doc/layout_loop.png marks the loop's cells on r17 (ALUs
orange, forwarding muxes purple, operand registers red, register file
green).

| Target | Specification | r17 (head) | r13 (best routed) | State |
|---|---|---|---|---|
| Bench on RTL, 12 runs | every run passes | 12 of 12 | 12 of 12 | met |
| RTL bench from random initial values | every run passes | 24 of 24 | -- | met |
| SAD search throughput | at most 64 cycles per candidate | 64 | 64 | met |
| Coverage and mutants | 90%; 26 of 30 and 14 of 20 | pass | pass | met |
| Equivalence, RTL against netlist | pass | pass | pass | met |
| Gate-level runs, synthesized and final netlist | every run from every start | 24 of 24 | 22 of 24 | met on r17 |
| Scan shift through every chain, final netlist | every chain passes | 8 of 8 (585 to 586 flip-flops) | 8 of 8 | met |
| Cell count | about 32,000 (limit 64,000) | 90,827 synthesized | 90,937 | above estimate |
| Outline | 1.6:1, 2,064 x 1,290 um | goals pass | goals pass | met |
| Utilization, routed | 46%, bound 46.5% | 52.3% | 48.21% | open |
| Clock skew / insertion, slow | 0.6 / 2.7 ns | 0.939 / 3.274 ns | 0.346 / 2.083 ns | open |
| Setup, slow corner | no violation | -1.078 ns, 592 endpoints | -0.794 ns, 94 endpoints | open |
| Forwarding / register file read, slow setup | positive | -0.942 / +0.648 ns | -0.794 / +0.781 ns | open |
| Hold, both modes, every corner | no violation | -0.247 ns, 155 endpoints | pass | open |
| Slew, capacitance, fanout, port buffers | kit limits, fanout 8, buffered ports | 67 slew and 17 capacitance pins over | pass | open |
| Clock slew | 150 ps | 43 pins over (typical) | pass | open |
| Routing and antennas | clean | 19,232 markers; 18 antenna nets | clean | open |
| Hold buffers on read or forwarding paths | none | 0 of 665 | 0 of 452 | met |
| Static IR drop | 3% per rail | pass | pass | met |
| LVS | clean | pass | pass | met |
| DRC, main decks | clean | 1 marker (M3.b) | clean | open |
| DRC, extra rules | clean | not run | not finished after 2 h 43 min | open |
| Crossings | pass | pass | pass | met |

The main sign-off leaves the kit's extra rules out (`extra_rules = false`),
as at a release of a block over 10,000 cells, because their flat deck does
not finish within a session (runs/drc_extra_r13.rst). Their three split
decks ran clean on r13. The block carries no metal fill from r17 on: the
chip fills the die and checks density, and TopMetal2 is left to it.

## Running

The test command is `make ci`, whose targets `.ci/run` runs in two lanes side
by side (the flow at 8 threads, the bench at 4 jobs), each with a log in
`build/ci/`. It runs the stage stamp check on a stand-in flow, the bench with
coverage and mutants, the four-state check, the RTL bench from random
initial values, synthesis through placement with the floorplan and scan
check, the early sign-off on the placed database and the scan shift
simulation. It took 19 minutes on a shared machine before the random-start
bench joined it. Every recorded figure uses 8 threads, because placements at
other counts differ. With the head flow the floorplan check of `ci-flow`
fails: the placed utilization is 48.4%, outside its 42% to 46% window, and
the miss is listed in `signoff/pending`.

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

- Setup at the slow corner misses on both routed runs. On r13 the miss is
  the forwarding loop (-0.794 ns), whose worst path has 29 stages, eight of
  them repair buffers. Placing the loop as one region brought it from
  -0.692 to -0.405 ns at placement on r17 (runs/r14_loop_region.rst), but
  the multiply-accumulate paths and the wires from the north bundle
  registers into the region then became the worst, and r17 missed by
  1.078 ns after routing.
- The head flow regressed the physical checks against r13
  (runs/r17_region_duplicate_eco.rst): the repair inside incremental global routing was dropped after it ran for
  over 30 minutes with the region, and the long wires it used to buffer
  broke the slew and capacitance limits; the ECO's reroute of every net
  left minimum-area markers, 18 antenna nets and hold misses, and its
  antenna round did not converge. The next run should restore a repair on
  routed parasitics, repair hold after the ECO, and route only the changed
  nets once the router's DRT-1010 on its own off-grid jogs is avoided.
- The timing ECO on the routed database sizes cells and swaps pins with
  extracted parasitics, then routes every signal net again along the global
  route guides. Routing only the changed nets failed in a new session
  (runs/eco_trials.rst).
- Utilization after routing is 52.3% (r17) and 48.21% (r13) against the 46%
  target; the tree stage's setup repair adds 6 to 8% of area on both.
- The cell count is well above the 32,000-cell estimate, mainly from the
  flip-flops of the DMA queues and crossing stages, and the scan chains hold
  about 586 flip-flops each on r17, above the planned 400. The scan shift
  simulation checks chain length and polarity, not the order of flip-flops
  inside a chain.
- The flow leaves `scan_en` and `scan_mode` free during repair so that their
  trees are buffered; sign-off holds them by case analysis in each mode. The
  flow's own reports therefore list `scan_en` to clock gate paths that
  sign-off does not time.
- The SRAMs are black boxes to LVS and have no antenna data; the flow places
  a diode beside every SRAM input and every gate an SRAM output drives, and
  the stricter antenna deck that would show the rest has not been run.
- The register file path report covers the slow and fast corners only; the
  flow's corner table has no typical corner.
- The kit's extra DRC rules have not been run to completion on any GDS.
