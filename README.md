# Rangeley-VDP

Rangeley-VDP is the execution datapath of a camera encoder processor's video
kernel engine. It executes one decoded bundle of up to four operations per
cycle in four SIMD/VLIW slots, on a flip-flop register file with eight read
and four write ports. Six 256x32 SRAMs hold a 4 KB reference search window
and two ping-pong macroblock buffers, which a frame DMA fills over a 64-bit
port. An AXI4-Lite slave on the 70 MHz control clock gives status, bank
mapping and debug access. The block is implemented flat on IHP SG13G2 at
140 MHz (7.14 ns at the slow corner).

![Routed layout of run r60](doc/layout_routed.png)

Routed layout of run r60 (commit 62221fa, RTL 3bf6576), release 1.6:
Metal2 to TopMetal1 from the GDS, the six SRAMs in two rows along the south
edge, the memory channel between them and the logic above. Drawn by
`scripts/gds_image.py` (the recipe of `make picture-routed`). The loop
picture (`doc/layout_loop.png`) and the placement picture are r41's.

## Status

Release 1.6 (run r60) is the layout of the RTL with the SRAM reset mend
and passes sign-off. The mend (3bf6576) takes every asynchronous clear out
of the registers that drive the SRAM pins: they clear at the first `clk`
edge or have no reset, and the `rst_core_n` pin gates every `A_MEN`
(specification, section 5.2). Before it, a reset that fell close to a
`clk` edge could let a macro write a word that no access was writing. The
reset cone check (`make reset-cone`) and the reset race sweep (`make
reset-race`, and `make final-reset-race` on the final netlist with its
extraction) pass on the mended RTL and fail on the earlier one (36 of 36
pin groups; 51 of 711 points placed, 85 of 713 on release 1.5's final
netlist).

Run r60 is `make THREADS=8 signoff` in a clean clone of 62221fa with
nothing taken over. Its `signoff run` read SIGNOFF FAIL with 26 checks
passed, failing only on the pending rows of run r59's setup and clock
slew misses, under which nothing failed any more, with the record open
on the two endpoint counts that the mend moves. With those rows taken out,
`signoff run signoff/vdp.toml --record` on r60's build read SIGNOFF PASS
(28 passed) and wrote `runs/signoff.csv`, and `signoff run
signoff/vdp.toml --release` read SIGNOFF PASS (29 passed, none open). Among the project's
scripts only the utilization report fails. The block is therefore not
signed off as a whole: `make signoff` ends with that failure
([runs/r59_r60_closure.rst](runs/r59_r60_closure.rst),
[runs/releases.rst](runs/releases.rst), section 7).

Against release 1.5 the flow places the netlist of the RTL before the mend
and gives it the mend right after global placement
(`flow/reset_mend.tcl`), because the resynthesized netlist placed the
operand groups apart and missed setup by 0.447 ns (r58,
[runs/r58_r59_reset_mend.rst](runs/r58_r59_reset_mend.rst)); sign-off
proves the final netlist against the current RTL. Three steps close the
routed block: the area step keeps the clock leaves it resizes within
0.20 ns of slew at the slow corner, the ECO buffers slow single-size
drivers of long wires on failing paths, and the skew stage sizes down the
clock leaf of each register that still fails setup where the routed
extraction shows a gain. The table gives each target against r60 and r54
(release 1.5, on the RTL before the mend) from sign-off and the project's
scripts on their builds.

| Target | Specification | r60 (release 1.6) | r54 (release 1.5) | State |
|---|---|---|---|---|
| Bench on RTL, 12 runs | every run passes | 12 of 12 | 12 of 12 | met |
| RTL bench from random initial values | every run passes | 24 of 24 | 24 of 24 | met |
| SAD search throughput | at most 64 cycles per candidate | 64 | 64 | met |
| Coverage and mutants | 90%; 26 of 30 and 14 of 20 | 100%; 30 of 30, 20 of 20 | pass | met |
| Equivalence, RTL against netlist | pass | pass | pass | met |
| Gate-level runs, synthesized and final netlist | every run from every start | 24 of 24 | 24 of 24 | met |
| Scan shift through every chain, final netlist | every chain passes | 8 of 8 | 8 of 8 | met |
| SRAM pins under a core reset near a `clk` edge | no write that no access makes | 711 of 711 points (final netlist, slow) | 85 of 713 fail (rebuilt) | met |
| Cell count | about 32,000 (limit 64,000) | 91,047 synthesized, 63,274 final | 90,827, 63,111 | above estimate |
| Outline | 1.6:1, 2,064 x 1,290 um | goals pass | goals pass | met |
| Utilization, placed (floorplan check) | at most 46% | 45.8% | 45.8% | met |
| Utilization, placed / routed (derived bounds) | 43.5% / 46.5% | 45.81% / 47.94% | 45.77% / 47.84% | open |
| Clock skew / insertion, slow | 0.6 / 2.7 ns | 0.534 / 2.451 ns | 0.536 / 2.513 ns | met |
| Clock pin slew, typical | at most 150 ps | 125 ps | pass | met |
| Operand group arrival spread, slow | 0.20 ns | 0.115 ns | 0.117 ns | met |
| Setup, slow corner | no violation | +0.0025 ns | +0.0079 ns | met |
| Forwarding / register file read, slow setup | positive | +0.002 / +1.741 ns | +0.008 / +1.686 ns | met |
| Hold, both modes, every corner | no violation | pass (+0.032 ns) | pass (+0.026 ns) | met |
| Slew, capacitance, fanout, port buffers | kit limits, fanout 8, buffered ports | pass | pass | met |
| Routing and antennas | clean | clean | clean | met |
| Hold buffers on read or forwarding paths | none | 0 of 719 | 0 of 728 | met |
| Static IR drop | 3% per rail | 0.062% | 0.064% | met |
| Power, sustained workload, typical | -- | 41.36 mW | 41.25 mW | -- |
| LVS | clean | pass | pass | met |
| DRC, main decks | clean | clean | clean | met |
| DRC, extra rules | clean | 4 of 6 parts clean (extra1, 2, 3, 5), extra0 and extra4 not ended after 40 min | split decks clean, flat deck not finished | open |
| Crossings | pass | pass | pass | met |

The open items are listed below with their best figure, and
[signoff/pending](signoff/pending) and [runs/](runs/README.rst) give the detail.
The releases are described in [runs/releases.rst](runs/releases.rst), and the
known weaknesses in section 12 of [doc/integration.rst](doc/integration.rst).

- Utilization, 45.81% placed and 47.94% routed (r60) against derived
  bounds of 43.5% and 46.5%. The ECO's area steps take about 31,000 um2
  off the routed block. Timing-driven placement keeps buffers on nets with
  slack to spare; taking them out at placement (r56, r57) reached 44.99%
  placed and 47.19% routed but missed setup and hold by 2.5 and 3.1 ps,
  and with no timing buffers kept at all (r49) the placement reads 44.2%,
  so the placed bound is out of reach of buffer removal on this netlist
  ([runs/r57_place_buffer_step.rst](runs/r57_place_buffer_step.rst))
- The kit's extra DRC rules, which sign-off does not run: on r60's GDS
  `signoff run signoff/drc_extra.toml --only drc -j 3` split the deck
  into six parts, of which extra1, extra2, extra3 and extra5 ended with 0
  errors (325 to 540 s each) and extra0 and extra4 had not ended after
  40 minutes; the flat deck has never finished on any GDS
- Setup passes by 2.5 ps at the slow corner, on the forwarding loop, so
  the block has almost no setup margin; the last 0.033 ns came from two
  operand register leaves clocked later by the skew stage
- The read select decoded ahead of the IN register passes the RTL bench,
  coverage, mutants and a review, but its placement read -3.1 ns on the
  forwarding loop (r44), and it stays a trial patch

## Running

The test command is `make ci`. Its script `.ci/run` runs two lanes side by
side (the flow at 8 threads, the bench at 4 jobs) with logs in `build/ci/`.
It covers the stage stamp check, the bench with coverage and mutants, the
four-state check, the reset cone check, the random-start RTL bench,
synthesis to placement with the floorplan and scan check, the early
sign-off, the scan shift simulation and the reset race sweep on the placed
netlist. On this project's 15-core machine a run of f1ee9cb with an empty HOME passed 9 of 9 in 551 s. Every recorded figure uses 8 threads, because placements at
other counts differ. The table gives the other targets.

| Command | Result |
|---|---|
| `make synth`, `floorplan`, `scan`, `pdn`, `place`, `cts`, `groute`, `route`, `skew`, `gds` | one stage each, saved under `build/flow/` |
| `make adopt-stamps` | stamps a build made before the stamps |
| `make views`, `check-views`, `pin-table`, `readback` | hand-off views, abstract check, pin table, read-back |
| `make regfile-paths`, `make tree-report`, `make slot-matrix` | register file, clock tree and loop-by-slot reports in `build/flow/reports/` |
| `make reset-cone`, `make reset-race`, `make final-reset-race` | SRAM pin cones of the RTL; the core reset sweep on the placed, or the final, netlist |
| `make THREADS=8 signoff` | clean rebuild, `signoff run signoff/vdp.toml`, then the project's checks and reports, all run even when one fails |
| `signoff run signoff/drc_extra.toml --only drc` | the kit's extra DRC rules alone |
| `make picture-routed`, `make picture-loop` | layout pictures |
| `make cases` | test cases from the model |

Synthesis runs twice. The layout is placed from `1_synth_base.v`, the
netlist of the RTL with `flow/layout_base.patch` applied (the RTL before
the SRAM reset mend), and `flow/reset_mend.tcl` gives it the mend right
after global placement. `1_synth.v` is the netlist of the current RTL, which
sign-off proves the final netlist against. The trial scripts and patches in
`runs/trials/` stay outside the flow and CI, and
[runs/trials/README.rst](runs/trials/README.rst) names the commit each one
runs at.

Each stage output has a stamp in `build/flow/stamps/` with the hashes of
its inputs, so a stage is redone only when an input's content changes. The
`route` stage ends with a timing ECO (`flow/route_eco.tcl`), keeps the
database before it as `build/flow/8_route_before_eco.odb` and each ECO
round's as `8_route_round_N.odb`, and the `skew` stage (`flow/skew_eco.tcl`)
follows it: it sizes down the clock leaves of registers that still fail
setup, judged on the ECO's extraction, and takes the balancing buffer ahead
of the IN register clock gates out of the tree. Run `make` with the same
`THREADS` as the build: at another count the stamps call for every stage
again from the floorplan.

The project needs these tools, which it does not install: the `signoff`
command (the project's sign-off, where only SIGNOFF PASS counts as signed
off), OpenROAD-flow-scripts in `$FLOW_HOME`, OpenROAD, Yosys with
`read_slang`, Verilator, Icarus Verilog, KLayout, Python 3 and the IHP
SG13G2 kit in `$PDK_ROOT`.

## Layout of the repository

| Folder | Content |
|---|---|
| `rtl/` | SystemVerilog, with `NUM_REGS` and the encoding in `vdp_pkg.sv` |
| `doc/` | specification, interface, design review, integration notes |
| `model/` | Python reference model and case generator |
| `tests/` | generated cases, four-state check, scan shift simulation |
| `tb/` | self-checking top-level testbench |
| `constraints/` | `func.sdc` and `shift.sdc` |
| `flow/` | ORFS synthesis settings and the Tcl stages |
| `scripts/` | floorplan and scan check, reports, layout pictures |
| `signoff/` | sign-off configuration, locked limits, pending list |
| `runs/` | run table, run records, release notes |
