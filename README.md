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

![Routed layout of run r24](doc/layout_routed.png)

Routed layout of run r24 (flow of commit 039bded, RTL fbecce5): Metal2 to
TopMetal1 from the GDS, the six SRAMs in two rows along the south edge, the
memory channel between them and the logic above. Drawn by
`scripts/gds_image.py` (`make picture-routed`).

## Status

Release 1.1 is this commit. It is not signed off. Its run is r24,
`make THREADS=8 signoff` in a clean checkout of 039bded, whose flow
commands, constraints and RTL are those of this commit. Its stages up to global
route were taken from the folder of r21 by content stamp (and r21's up to
the hold stages from r18), so placement, clock tree, hold repair and global
route are those runs'. Routing, the timing ECO, the final database, the GDS
and the views are r24's own. The commits differ in documents, records,
`signoff/pending`, `runs/signoff.csv` and two comments on the via
resistances (`flow/views.tcl`, `flow/cut_resistances.tcl`), which the stage
stamps count, so a build of this commit redoes routing and views with the
same commands.

| Sign-off run on r24's build | Verdict |
|---|---|
| `make THREADS=8 signoff` (pending list of r21) | SIGNOFF FAIL: 27 passed; failed: slack (setup, and r21's hold row, under which nothing failed any more) and record (r21's figures) |
| `signoff run signoff/vdp.toml --record`, this pending list | SIGNOFF OPEN: 28 passed; open: slack |
| `signoff run signoff/vdp.toml --release` | SIGNOFF FAIL: 29 passed, lock and record (17 of 17) among them; failed: slack, the open row, which a release does not excuse |

What remains open, each with its row in `signoff/pending`:

- Setup at the slow corner, -0.502 ns on 286 of 9,886 endpoints. The
  forwarding loop misses by up to -0.486 ns on 255 endpoints; it is bound
  by logic depth (29.6 cell stages and 6.59 ns of cell delay against
  0.10 ns of wire on its 50 worst paths). Two single paths of about the
  same size (an operand register copy into `read_issued` at -0.502 ns, a
  shifter slot register into an SRAM write enable at -0.465 ns) and the
  bundle registers into the operand registers (-0.419 ns, 25 endpoints)
  follow.
- The forwarding class of the register file path report (-0.486 ns at the
  slow corner) and utilization (49.00% routed against the derived bound of
  46.5%, 45.81% placed against 43.5%).

Everything else passes on r24: bench, coverage, mutants, equivalence, all
24 gate-level runs, crossings, hold in both modes at every corner, slew,
capacitance and fanout, clock tree and port skew, routing, antennas, LVS,
static IR drop and the kit's main DRC decks. Chip integration takes the
block from r24's database (doc/integration.rst), knowing that it is not
signed off.

doc/layout_loop.png marks the forwarding loop's cells on r24 (ALUs orange,
forwarding muxes purple, operand registers red, register file green; `make
picture-loop`).

Three runs decided this release (runs/README.rst). r22 added a timing ECO at
the end of the routing stage: extraction as sign-off extracts, sizing and
pin swapping on failing setup paths, delay cells before hold endpoints
under 0.03 ns, and routing of the changed nets in the same session. It took
setup from -0.988 to -0.502 ns and closed hold, but its extraction inside
the routing session had stripped every minimum-area patch from the saved
wires, so routing and DRC failed. r23 lagged the operand registers' clock
gates by one buffer; that helped before the ECO and cost the paths they
launch after it, so it was not taken. r24 extracts in a session of its own
and routes and passes DRC clean.

The table gives each target against r24, with r21, the release before.

| Target | Specification | r24 (release) | r21 | State |
|---|---|---|---|---|
| Bench on RTL, 12 runs | every run passes | 12 of 12 | 12 of 12 | met |
| RTL bench from random initial values | every run passes | 24 of 24 | 24 of 24 | met |
| SAD search throughput | at most 64 cycles per candidate | 64 | 64 | met |
| Coverage and mutants | 90%; 26 of 30 and 14 of 20 | pass | pass | met |
| Equivalence, RTL against netlist | pass | pass | pass | met |
| Gate-level runs, synthesized and final netlist | every run from every start | 24 of 24 | 24 of 24 | met |
| Scan shift through every chain, final netlist | every chain passes | 8 of 8 | 8 of 8 | met |
| Cell count | about 32,000 (limit 64,000) | 90,827 synthesized, 62,338 placed | 90,827, 62,323 | above estimate |
| Outline | 1.6:1, 2,064 x 1,290 um | goals pass | goals pass | met |
| Utilization, placed (floorplan check) | at most 46% | 45.8% | 45.8% | met |
| Utilization, placed / routed (derived bounds) | 43.5% / 46.5% | 45.81% / 49.00% | 45.81% / 48.90% | open |
| Clock skew / insertion, slow | 0.6 / 2.7 ns | 0.523 / 2.279 ns | 0.523 / 2.279 ns | met |
| Setup, slow corner | no violation | -0.502 ns, 286 endpoints | -0.988 ns, 372 endpoints | open |
| Forwarding / register file read, slow setup | positive | -0.486 / +1.072 ns | -0.988 / +1.085 ns | open |
| Hold, both modes, every corner | no violation | pass (+0.030 ns) | -0.007 ns, 2 endpoints | met |
| Slew, capacitance, fanout, port buffers | kit limits, fanout 8, buffered ports | pass | pass | met |
| Clock slew | 150 ps | 110 ps | 110 ps | met |
| Routing and antennas | clean | clean | clean | met |
| Hold buffers on read or forwarding paths | none | 0 of 567 (and 15 ECO delay cells on scan links and SRAM data inputs) | 0 of 567 | met |
| Static IR drop | 3% per rail | 0.055% | 0.055% | met |
| Power, sustained workload, typical | -- | 44.48 mW | 44.47 mW | -- |
| LVS | clean | pass | pass | met |
| DRC, main decks | clean | clean | clean (590 rules) | met |
| DRC, extra rules | clean | not run | split decks clean; flat deck not finished after 3 h 38 min | open |
| Crossings | pass | pass | pass | met |

The main sign-off leaves the kit's extra rules out (`extra_rules = false`),
as at a release of a block over 10,000 cells, because their flat deck does
not finish within a session (runs/drc_extra_r13.rst). Their three split
decks ran clean on r13 and on r21's GDS (7 to 9 minutes each); the flat
deck on r21's GDS had not finished after 3 hours 38 minutes, when this
release was recorded, and the run was left going. The block carries no metal fill: the chip fills the
die and checks density, and TopMetal2 is left to it. Figures in this table
are from sign-off of r24 and r21 and the project's scripts on their builds.

## Running

The test command is `make ci`, whose targets `.ci/run` runs in two lanes side
by side (the flow at 8 threads, the bench at 4 jobs), each with a log in
`build/ci/`. It runs the stage stamp check on a stand-in flow, the bench with
coverage and mutants, the four-state check, the RTL bench from random
initial values, synthesis through placement with the floorplan and scan
check, the early sign-off on the placed database and the scan shift
simulation. In a clean checkout of ba30624 (release 1.1 but for this
paragraph) with an empty HOME it took 18 minutes (1,093 s) and passed 7 of
7, and its placement equals that of r18, r21 and r24 (888,586 um2). Every recorded figure uses 8 threads, because
placements at other counts differ.

Single stages are `make synth`, `floorplan`, `scan`, `pdn`, `place`, `cts`,
`groute`, `route` and `gds`; each saves a database under
`build/flow/`. A stamp beside each output (`build/flow/stamps/`) holds the
hashes of the scripts, constraints and settings that it was built from and of
its input stage, so a stage is redone only when the content of an input
changed, not its date, and a build folder restored into a new checkout is
reused. `make adopt-stamps` stamps a build made before the stamps. The `route`
stage ends with a timing ECO on the routed block (`flow/route_eco.tcl`) in
the routing session: extraction as at sign-off, sizing and pin swapping on
failing setup paths, a delay cell before each hold endpoint of `clk` under
0.03 ns, and routing of the changed nets. The database before the ECO is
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
each at every corner of the views where timing is involved. Every script runs even when
one fails. It took 86 minutes on r13, 85 minutes from placement on r18 and
61 minutes from routing on r24, of which the routing stage took 34 (the
ECO 8.5). `signoff run signoff/drc_extra.toml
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
  -0.484 ns (r18), and the routed-block ECO took the whole block from
  -0.988 ns (r21) to -0.502 ns (r24). The loop is now the bound: 29.6 cell
  stages on its 50 worst paths, with 0.10 ns of wire. The bundle register
  to operand register paths (-0.419 ns on r24) cross from the north edge to
  the middle of the block in one cycle.
- Three attempts on the loop are recorded: a placement region
  (runs/r14_loop_region.rst), the second operand register copy
  (runs/r17_region_duplicate_eco.rst) and the sizing ECO on the routed
  block (runs/r22_route_eco.rst, runs/r24_route_eco_whole_wires.rst). The
  region lengthened wires by half and was dropped. A common clock lag of
  the operand registers (r23) moved the worst paths to those the operand
  registers launch and was not taken.
- `extract_parasitics` rewrites the routed wires of the database in memory
  and drops the router's minimum-area patches. The flow therefore extracts
  only in sessions of their own that save nothing (`flow/extract.tcl`,
  `flow/views.tcl`). The same rewrite is the likely cause of the DRT-1010
  stops of the r13 ECO trials, which was not traced further.
- The ECO's resizer times the nets it changes on global-route parasitics
  and read -0.824 ns where the rerouted block read -0.502 ns (r22), so it
  stops short of what sizing could give. A second ECO round was not tried.
- Hold on scan links between gated and ungated branches of the tree is lost
  after the hold stage (0.107 ns on r18) and is only met by the ECO's delay
  cells on the routed block. The ECO judges `clk` endpoints alone, because
  with both corners loaded the control clock's latency is misjudged; hold
  on `clk_ctrl` endpoints is left to sign-off, which passed it on r24.
- SRAM address pins driven by a22oi_1 cells read 30 to 40% more slew at
  sign-off than in the placement estimate, and one missed its limit on r18
  and r20. r21 and r24 pass because their routing changed, not because the
  cause was removed.
- Utilization after routing is 49.00% (r24) against the 46% target; the
  tree adds 2.6 points, most of it buf_16 clock buffers (1,342 cells,
  60,873 um2 on r21), and the tie cells now take 746 cells instead of 2,354.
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
