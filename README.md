# Rangeley-VDP

Rangeley-VDP is the execution datapath of a camera encoder processor's video
kernel engine. It executes one decoded bundle of up to four operations per
cycle in four SIMD/VLIW slots, on a flip-flop register file with eight read
and four write ports. Six 256x32 SRAMs hold a 4 KB reference search window
and two ping-pong macroblock buffers, which a frame DMA fills over a 64-bit
port. An AXI4-Lite slave on the 70 MHz control clock gives status, bank
mapping and debug access. The block is implemented flat on IHP SG13G2 at
140 MHz (7.14 ns at the slow corner).

![Routed layout of run r41](doc/layout_routed.png)

Routed layout of run r41 (flow of commit b67bea6, RTL fbecce5): Metal2 to
TopMetal1 from the GDS, the six SRAMs in two rows along the south edge, the
memory channel between them and the logic above. Drawn by
`scripts/gds_image.py` (`make picture-routed`).

## Status

Release 1.3 is this commit, and it is not signed off. Its figures come from
run r41, `make THREADS=8 signoff` in a clean clone of b67bea6 (RTL
fbecce5), whose flow commands, constraints and RTL equal this commit's. It
differs from release 1.2 (r35) in the clock of the operand registers, which
hang from a chain of their own (`flow/operand_clock.tcl`). The table gives
each target against r41 and r35 from sign-off and the project's scripts on
their builds.

| Target | Specification | r41 (release) | r35 | State |
|---|---|---|---|---|
| Bench on RTL, 12 runs | every run passes | 12 of 12 | 12 of 12 | met |
| RTL bench from random initial values | every run passes | 24 of 24 | 24 of 24 | met |
| SAD search throughput | at most 64 cycles per candidate | 64 | 64 | met |
| Coverage and mutants | 90%; 26 of 30 and 14 of 20 | pass | pass | met |
| Equivalence, RTL against netlist | pass | pass | pass | met |
| Gate-level runs, synthesized and final netlist | every run from every start | 24 of 24 | 24 of 24 | met |
| Scan shift through every chain, final netlist | every chain passes | 8 of 8 | 8 of 8 | met |
| Cell count | about 32,000 (limit 64,000) | 90,827 synthesized, 63,062 final | 90,827, 63,093 | above estimate |
| Outline | 1.6:1, 2,064 x 1,290 um | goals pass | goals pass | met |
| Utilization, placed (floorplan check) | at most 46% | 45.8% | 45.8% | met |
| Utilization, placed / routed (derived bounds) | 43.5% / 46.5% | 45.78% / 49.07% | 45.78% / 49.16% | open |
| Clock skew / insertion, slow | 0.6 / 2.7 ns | 0.519 / 2.536 ns | 0.540 / 2.504 ns | met |
| Operand group arrival spread, slow | 0.20 ns | 0.108 ns | 0.375 ns | met |
| Setup, slow corner | no violation | -0.260 ns, 52 endpoints | -0.324 ns, 144 endpoints | open |
| Forwarding / register file read, slow setup | positive | -0.167 / +1.833 ns | -0.324 / +1.599 ns | open |
| Hold, both modes, every corner | no violation | pass (+0.029 ns) | pass (+0.031 ns) | met |
| Slew, fanout, port buffers | kit limits, fanout 8, buffered ports | pass | pass | met |
| Capacitance | kit limits | 1 pin over (327.1 fF, at most 300) | pass | open |
| Routing and antennas | clean | clean | clean | met |
| Hold buffers on read or forwarding paths | none | 0 of 755 | 0 of 758 | met |
| Static IR drop | 3% per rail | 0.069% | 0.062% | met |
| Power, sustained workload, typical | -- | 45.09 mW | 45.04 mW | -- |
| LVS | clean | pass | pass | met |
| DRC, main decks | clean | clean | clean | met |
| DRC, extra rules | clean | split decks clean, flat deck unfinished | split decks clean (on r37, r35's rebuild) | open |
| Crossings | pass | pass | pass | met |

The open items are listed below with their best figure, and
[signoff/pending](signoff/pending) and [runs/](runs/README.rst) give the detail.
The releases are described in [runs/releases.rst](runs/releases.rst), and the
known weaknesses in section 12 of [doc/integration.rst](doc/integration.rst).

- Setup at the slow corner, -0.260 ns on 52 of 9,886 endpoints (r41): the
  register file read decode and the E3 aligner selects, whose nets extract
  at about twice the placement estimate; the forwarding loop is at -0.078 ns
- Forwarding paths of the register file report, -0.167 ns at the slow corner (r41)
- Capacitance, one pin over its limit (r41), which the routed-block ECO does not scan
- Utilization, 45.78% placed and 49.07% routed against derived bounds of 43.5% and 46.5% (r41)
- The kit's extra DRC rules: split decks clean on r41's GDS, the flat deck has never finished

## Running

The test command is `make ci`. Its script `.ci/run` runs two lanes side by
side (the flow at 8 threads, the bench at 4 jobs) with logs in `build/ci/`.
It covers the stage stamp check, the bench with coverage and mutants, the
four-state check, the random-start RTL bench, synthesis to placement with
the floorplan and scan check, the early sign-off and the scan shift
simulation. Every recorded figure uses 8 threads, because placements at
other counts differ. The table gives the other targets.

| Command | Result |
|---|---|
| `make synth`, `floorplan`, `scan`, `pdn`, `place`, `cts`, `groute`, `route`, `gds` | one stage each, saved under `build/flow/` |
| `make adopt-stamps` | stamps a build made before the stamps |
| `make views`, `check-views`, `pin-table`, `readback` | hand-off views, abstract check, pin table, read-back |
| `make regfile-paths`, `make tree-report`, `make slot-matrix` | register file, clock tree and loop-by-slot reports in `build/flow/reports/` |
| `make THREADS=8 signoff` | clean rebuild, `signoff run signoff/vdp.toml`, then the project's checks and reports, all run even when one fails |
| `signoff run signoff/drc_extra.toml --only drc` | the kit's extra DRC rules alone |
| `make picture-routed`, `make picture-loop` | layout pictures |
| `make cases` | test cases from the model |

Each stage output has a stamp in `build/flow/stamps/` with the hashes of
its inputs, so a stage is redone only when an input's content changes. The
`route` stage ends with a timing ECO (`flow/route_eco.tcl`) and keeps the
database before it as `build/flow/8_route_before_eco.odb`.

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
