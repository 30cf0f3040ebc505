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

![Routed layout of run r35](doc/layout_routed.png)

Routed layout of run r35 (flow of commit a448d8d, RTL fbecce5): Metal2 to
TopMetal1 from the GDS, the six SRAMs in two rows along the south edge, the
memory channel between them and the logic above. Drawn by
`scripts/gds_image.py` (`make picture-routed`).

## Status

Release 1.2 is this commit. It is not signed off. Its run is r35,
`make THREADS=8 signoff` in a clean clone of a448d8d, whose flow commands,
constraints and RTL are those of this commit. Synthesis, floorplan, scan
replacement and the grid were taken from r24's folder by content stamp, and
placement, clock tree, hold repair and global route from r34 (3da4c53, the
same stage inputs). Routing, the timing ECO, the final database, the GDS
and the views are r35's own. The commits differ in documents, records,
`signoff/pending` and `runs/signoff.csv`.

| Sign-off run on r35's build | Verdict |
|---|---|
| `make THREADS=8 signoff` (pending list and record of r24) | SIGNOFF FAIL: 27 passed; failed: record (r24's setup slack and wire length); open: slack |
| `signoff run signoff/vdp.toml --record`, this pending list (two reasons reworded since) | SIGNOFF OPEN: 28 passed; open: slack. runs/signoff.csv is recorded from r35 |
| `signoff run signoff/vdp.toml --release` | SIGNOFF FAIL: 29 passed, lock and record (17 of 17) among them; failed: slack, the open row, which a release does not excuse |

What remains open, each with its row in `signoff/pending`:

- Setup at the slow corner, -0.324 ns on 144 of 9,886 endpoints (TNS
  -15.28 ns). The forwarding loop misses by up to -0.324 ns on 94
  endpoints. It is bound by logic depth and by the distance from each
  forwarding mux to its operand register (26.6 cell stages and 6.13 ns of
  cell delay against 0.11 ns of wire on its 50 worst paths). The load
  aligner's byte selects into the operand registers (-0.305 ns, 21
  endpoints) and the bundle registers into the operand registers
  (-0.098 ns, 10) follow, then 19 endpoints at -0.005 to -0.080 ns.
- The forwarding class of the register file path report (-0.324 ns at the
  slow corner) and utilization (49.16% routed against the derived bound of
  46.5%, 45.78% placed against 43.5%).

Everything else passes on r35: bench, coverage, mutants, equivalence, all
24 gate-level runs, crossings, hold in both modes at every corner, slew,
capacitance and fanout, clock tree and port skew, routing, antennas, LVS,
static IR drop and the kit's main DRC decks. Chip integration takes the
block from r35's database (doc/integration.rst), knowing that it is not
signed off.

doc/layout_loop.png marks the forwarding loop's cells on r35 (ALUs orange,
forwarding muxes purple, operand registers red, register file green; `make
picture-loop`).

Two changes made this release (runs/README.rst). The forwarding loop's
ALUs, the late legs of its muxes and both operand register copies are now
placed in one region during global placement (`flow/cluster.tcl`), 108,700
um2 of cells at 30% of the region. Without it the units pulled each slot's
operand registers apart, 860 um between slots 2 and 0 on r24. With it the
loop read -0.118 ns at placement against -0.397 ns and -0.324 ns at
sign-off against -0.486 ns, and the whole block -0.324 ns against
-0.502 ns (r30, r34, r35). A region at 40% of the cells' area did not
converge (r27). On the new placement one net from above the SRAMs into the
memory channel routed round the macros at 2.54 ns of slew, over the
2.507 ns limit, where global routing had estimated 1.32 ns (r34). The routing stage's ECO now puts a buffer beside
the driver of every net within 10% of the slew limit on the extracted block
(three nets on r35). The other trials on r24's databases (r25 to r29 and
r31 to r33, runs/r25_r33_closure_trials.rst) gained nothing and were not
taken.

The table gives each target against r35, with r24, the release before.

| Target | Specification | r35 (release) | r24 | State |
|---|---|---|---|---|
| Bench on RTL, 12 runs | every run passes | 12 of 12 | 12 of 12 | met |
| RTL bench from random initial values | every run passes | 24 of 24 | 24 of 24 | met |
| SAD search throughput | at most 64 cycles per candidate | 64 | 64 | met |
| Coverage and mutants | 90%; 26 of 30 and 14 of 20 | pass | pass | met |
| Equivalence, RTL against netlist | pass | pass | pass | met |
| Gate-level runs, synthesized and final netlist | every run from every start | 24 of 24 | 24 of 24 | met |
| Scan shift through every chain, final netlist | every chain passes | 8 of 8 | 8 of 8 | met |
| Cell count | about 32,000 (limit 64,000) | 90,827 synthesized, 63,093 placed | 90,827, 62,338 | above estimate |
| Outline | 1.6:1, 2,064 x 1,290 um | goals pass | goals pass | met |
| Utilization, placed (floorplan check) | at most 46% | 45.8% | 45.8% | met |
| Utilization, placed / routed (derived bounds) | 43.5% / 46.5% | 45.78% / 49.16% | 45.81% / 49.00% | open |
| Clock skew / insertion, slow | 0.6 / 2.7 ns | 0.540 / 2.504 ns | 0.523 / 2.279 ns | met |
| Setup, slow corner | no violation | -0.324 ns, 144 endpoints | -0.502 ns, 286 endpoints | open |
| Forwarding / register file read, slow setup | positive | -0.324 / +1.599 ns | -0.486 / +1.072 ns | open |
| Hold, both modes, every corner | no violation | pass (+0.031 ns) | pass (+0.030 ns) | met |
| Slew, capacitance, fanout, port buffers | kit limits, fanout 8, buffered ports | pass | pass | met |
| Routing and antennas | clean | clean | clean | met |
| Hold buffers on read or forwarding paths | none | 0 of 758 (and one ECO delay cell on an E3 register) | 0 of 567 | met |
| Static IR drop | 3% per rail | 0.062% | 0.055% | met |
| Power, sustained workload, typical | -- | 45.04 mW | 44.48 mW | -- |
| LVS | clean | pass | pass | met |
| DRC, main decks | clean | clean | clean | met |
| DRC, extra rules | clean | not run | not run (split decks clean on r21) | open |
| Crossings | pass | pass | pass | met |

The main sign-off leaves the kit's extra rules out (`extra_rules = false`),
as at a release of a block over 10,000 cells, because their flat deck does
not finish within a session (runs/drc_extra_r13.rst). Their three split
decks ran clean on r13 and on r21's GDS (7 to 9 minutes each). The flat
deck on r21's GDS had not finished after 3 hours 38 minutes and ended with
that session, so it has never finished. The extra rules were not run on
r35's GDS. The block carries no metal fill: the chip fills the die and
checks density, and TopMetal2 is left to it. Figures in this table are from
sign-off of r35 and r24 and the project's scripts on their builds.

## Running

The test command is `make ci`, whose targets `.ci/run` runs in two lanes side
by side (the flow at 8 threads, the bench at 4 jobs), each with a log in
`build/ci/`. It runs the stage stamp check on a stand-in flow, the bench with
coverage and mutants, the four-state check, the RTL bench from random
initial values, synthesis through placement with the floorplan and scan
check, the early sign-off on the placed database and the scan shift
simulation. In a clean checkout of a448d8d (release 1.2 but for documents,
records, the pending list and the recorded figures) with an empty HOME it
took 9 minutes (560 s) and passed 7 of 7, and its placement equals that of
r30, r34 and r35 (887,802 um2). Every recorded figure uses 8 threads,
because placements at other counts differ.

Single stages are `make synth`, `floorplan`, `scan`, `pdn`, `place`, `cts`,
`groute`, `route` and `gds`; each saves a database under
`build/flow/`. A stamp beside each output (`build/flow/stamps/`) holds the
hashes of the scripts, constraints and settings that it was built from and of
its input stage, so a stage is redone only when the content of an input
changed, not its date, and a build folder restored into a new checkout is
reused. `make adopt-stamps` stamps a build made before the stamps. The
`place` stage holds the forwarding loop in a region during global
placement (`flow/cluster.tcl`). The `route` stage ends with a timing ECO on
the routed block (`flow/route_eco.tcl`) in the routing session: extraction
as at sign-off, sizing and pin swapping on failing setup paths, a buffer
beside the driver of each net within 10% of the slew limit, a delay cell
before each hold endpoint of `clk` under 0.03 ns, and routing of the
changed nets. The database before the ECO is
kept as `build/flow/8_route_before_eco.odb`.

`make views` writes the hand-off views from the final database: the LEF
abstract, the scan-inserted netlist with its chain file, and for each corner
the SPEF, the Liberty of both modes and the boundary SDC of both modes, each
corner in its own session. `make check-views`, `pin-table` and `readback`
check the abstract, write the pin table of the integration notes and read
the views back as the chip does (runs/readback.rst). `make regfile-paths`
and `make tree-report` write the register file timing report and the clock
tree report of each corner into `build/flow/reports/`.

`make THREADS=8 signoff` rebuilds everything from a clean checkout at the
recorded thread count, runs `signoff run signoff/vdp.toml` and then the
project's own scripts: the scan shift simulation on the final netlist, the
four-state check, the RTL bench from random starts, the clock tree report
(`scripts/clock_tree_report.tcl`), the register file read and forwarding
paths (`scripts/regfile_paths.tcl`), the hold buffers
(`scripts/hold_buffers.tcl`), the forwarding loop report
(`scripts/loop_report.tcl`) and utilization (`scripts/utilization.tcl`),
each at every corner of the views where timing is involved. Every script
runs even when one fails. It took 86 minutes on r13, 101 minutes from
placement on r34 and 73 minutes from routing on r35, of which the routing
stage took 44 (the ECO 16). `signoff run signoff/drc_extra.toml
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

- Setup at the slow corner misses on every routed run. The second copy of
  the operand registers took the forwarding loop from -0.794 ns (r13) to
  -0.484 ns (r18), the routed-block ECO took the whole block from
  -0.988 ns (r21) to -0.502 ns (r24), and the loop region to -0.324 ns
  (r35). The loop is still the bound: 26.6 cell stages on its 50 worst
  paths, with 0.11 ns of wire, and each forwarding mux still sits 200 to
  400 um from its operand register, at the region's west edge towards the
  register file.
- Attempts on the loop are recorded in runs/: the first region with the
  register file and the whole mux (r14, r17), the second operand register
  copy, the sizing ECO (r22, r24), a common clock lag of the operand
  registers (r23), placement net weights and density (r25, r26), the loop
  region at 40%, 30% and without timing-driven placement (r27, r30, r31),
  a second ECO round (r29), the ECO's parasitics source (r33) and the loop
  region with the register file (r36, did not converge). Only the ECO and
  the region at 30% were taken.
- `extract_parasitics` rewrites the routed wires of the database in memory
  and drops the router's minimum-area patches. The flow therefore extracts
  only in sessions of their own that save nothing (`flow/extract.tcl`,
  `flow/views.tcl`). Detailed routing of an ECO in a new session ran clean
  on r29 and r33, which points at the same rewrite as the cause of the
  DRT-1010 stops of the r13 ECO trials.
- The ECO's resizer times the nets it changes on global-route parasitics,
  which read short nets at twice their extracted capacitance, and
  `est::set_parasitics_src placement` did not change that (r33). A second
  ECO round on r24 made setup worse (-0.502 to -0.607 ns, r29), and the
  first round run again in a new session at four threads ended at
  -0.615 ns where the routing session at eight had reached -0.502 ns. Why
  the rerouted block reads worse than the resizer's figure was not traced.
- Hold on scan links between gated and ungated branches of the tree is lost
  after the hold stage (0.107 ns on r18) and is only met by the ECO's delay
  cells on the routed block. The ECO judges `clk` endpoints alone, because
  with both corners loaded the control clock's latency is misjudged; hold
  on `clk_ctrl` endpoints is left to sign-off, which passed it on r24 and
  r35.
- SRAM address pins driven by a22oi_1 cells read 30 to 40% more slew at
  sign-off than in the placement estimate, and one missed its limit on r18
  and r20. On r34 a two-pin net from above the SRAMs into the memory
  channel read 2.54 ns of slew after detailed routing against 1.32 ns at
  global route. The ECO's slew buffers (three nets on r35) now catch such
  nets on the extracted block, but the global-route estimate that misses
  them is unchanged.
- Utilization after routing is 49.16% (r35) against the 46% target; the
  tree adds 2.6 points, most of it buf_16 clock buffers, and the hold
  stage 758 buffers (567 on r24). Smaller tree leaves (r28), power
  recovery (r32) and placement without timing-driven repair (r31) saved
  7,700, 5,400 and 37,000 um2 at a cost in setup that none could carry.
- The loop region pushed the register file to the west edge (its read paths
  still have +1.599 ns) and brought the clock insertion delay to 2.504 ns
  at the slow corner, 0.2 ns from its 2.7 ns limit (2.279 ns on r24).
- The cell count is well above the 32,000-cell estimate, mainly from the
  flip-flops of the DMA queues and crossing stages, and the scan chains hold
  about 586 flip-flops each, above the planned 400. The scan shift
  simulation checks chain length and polarity, not the order of flip-flops
  inside a chain.
- The flow leaves `scan_en` and `scan_mode` free during repair so that their
  trees are buffered; sign-off holds them by case analysis in each mode. The
  flow's own reports therefore list `scan_en` to clock gate paths that
  sign-off does not time.
- The SRAMs are black boxes to LVS and have no antenna data; the flow places
  a diode beside every SRAM input and every gate an SRAM output drives, and
  the stricter antenna deck that would show the rest has not been run.
- The kit's extra DRC rules have not been run to completion on any GDS.
- On r17 and r18, `make signoff` deleted the typical-corner SPEF of the
  views at its end, because no target named it and make took it for an
  intermediate file. The `views` target now names every SPEF, and r21 kept
  it.
