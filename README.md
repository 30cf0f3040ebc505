# Rangeley-VDP

Rangeley-VDP is the execution datapath of a camera encoder processor's video
kernel engine. It executes one decoded bundle of up to four operations per
cycle in four SIMD/VLIW slots, on a flip-flop register file with eight read
and four write ports. Six 256x32 SRAMs hold a 4 KB reference search window
and two ping-pong macroblock buffers, which a frame DMA fills over a 64-bit
port. An AXI4-Lite slave on the 70 MHz control clock gives status, bank
mapping and debug access. The block is implemented flat on IHP SG13G2 at
140 MHz (7.14 ns at the slow corner).

![Routed layout of run r48](doc/layout_routed.png)

Routed layout of run r48 (a clean build of commit 863624d, RTL fbecce5),
release 1.4: Metal2 to TopMetal1 from the GDS, the six SRAMs in two rows
along the south edge, the memory channel between them and the logic above.
Drawn by `scripts/gds_image.py` (`make picture-routed`); the picture equals
r47's byte for byte. The loop picture (`doc/layout_loop.png`) and the
placement picture are r41's.

## Status

Release 1.4 passes sign-off from a clean checkout. Run r48, `make
THREADS=8 signoff` in a clean clone of 863624d (RTL fbecce5), rebuilt
every stage, and its `signoff run` read SIGNOFF PASS (29 passed), as did
`signoff run signoff/vdp.toml --release` on its build (30 passed); its
databases, netlist and reports equal those of run r47 byte for byte, so
r47's figures below are r48's. The block is not signed off as a whole,
because the project's utilization report exceeds the bounds derived in
the specification, and `make signoff` ends with that failure. Against
release 1.3 the flow holds the scan controls as sign-off does for every
setup repair and stage report, and the routed-block ECO reads every driver
against its capacitance limit and every SRAM input against its own slew
limit, and runs a second round from its own extraction
([runs/r43_r46_setup_closure.rst](runs/r43_r46_setup_closure.rst)). Where
the area goes, and what placement and the ECO can take back, is in
[runs/r48_r50_area.rst](runs/r48_r50_area.rst). The table gives each
target against r48 and r41 (release 1.3) from sign-off and the project's
scripts on their builds.

| Target | Specification | r48 (release) | r41 | State |
|---|---|---|---|---|
| Bench on RTL, 12 runs | every run passes | 12 of 12 | 12 of 12 | met |
| RTL bench from random initial values | every run passes | 24 of 24 | 24 of 24 | met |
| SAD search throughput | at most 64 cycles per candidate | 64 | 64 | met |
| Coverage and mutants | 90%; 26 of 30 and 14 of 20 | pass | pass | met |
| Equivalence, RTL against netlist | pass | pass | pass | met |
| Gate-level runs, synthesized and final netlist | every run from every start | 24 of 24 | 24 of 24 | met |
| Scan shift through every chain, final netlist | every chain passes | 8 of 8 | 8 of 8 | met |
| Cell count | about 32,000 (limit 64,000) | 90,827 synthesized, 63,074 final | 90,827, 63,062 | above estimate |
| Outline | 1.6:1, 2,064 x 1,290 um | goals pass | goals pass | met |
| Utilization, placed (floorplan check) | at most 46% | 45.8% | 45.8% | met |
| Utilization, placed / routed (derived bounds) | 43.5% / 46.5% | 45.77% / 49.04% | 45.78% / 49.07% | open |
| Clock skew / insertion, slow | 0.6 / 2.7 ns | 0.497 / 2.513 ns | 0.519 / 2.536 ns | met |
| Operand group arrival spread, slow | 0.20 ns | 0.116 ns | 0.108 ns | met |
| Setup, slow corner | no violation | +0.0005 ns | -0.260 ns, 52 endpoints | met |
| Forwarding / register file read, slow setup | positive | +0.000 / +1.767 ns | -0.167 / +1.833 ns | met |
| Hold, both modes, every corner | no violation | pass (+0.026 ns) | pass (+0.029 ns) | met |
| Slew, capacitance, fanout, port buffers | kit limits, fanout 8, buffered ports | pass | capacitance 1 pin over | met |
| Routing and antennas | clean | clean | clean | met |
| Hold buffers on read or forwarding paths | none | 0 of 729 | 0 of 755 | met |
| Static IR drop | 3% per rail | 0.066% | 0.069% | met |
| Power, sustained workload, typical | -- | 45.11 mW | 45.09 mW | -- |
| LVS | clean | pass | pass | met |
| DRC, main decks | clean | clean | clean | met |
| DRC, extra rules | clean | split decks clean on r48's GDS, flat deck stopped | split decks clean, flat deck unfinished | open |
| Crossings | pass | pass | pass | met |

The open items are listed below with their best figure, and
[signoff/pending](signoff/pending) and [runs/](runs/README.rst) give the detail.
The releases are described in [runs/releases.rst](runs/releases.rst), and the
known weaknesses in section 12 of [doc/integration.rst](doc/integration.rst).

- Utilization, 45.77% placed and 49.04% routed (r48) against derived bounds
  of 43.5% and 46.5%. Half the placed repair buffers (72,919 um2) serve nets
  that need none for fanout; placement without them (r49) came 40,859 um2
  smaller and 1.1 ns worse on setup. Area recovery in the routed-block ECO
  (r50) took 29,562 um2 off, to 47.90% routed, and missed setup by
  0.047 ns, because its first version judged the changes on estimated
  parasitics. The corrected steps (`runs/trials/r51_area_recovery.patch`,
  run as r51) took 31,563 um2 off, to 47.82% routed, and missed setup by
  0.036 ns on 2 endpoints, so they stay a trial
- The kit's extra DRC rules, which sign-off does not run: the three split
  decks are clean on r48's GDS (811, 799 and 651 s); the flat deck has
  never finished
- Setup passes by 0.5 ps, so the block has no setup margin at the slow corner
- The read select decoded ahead of the IN register passes the RTL bench,
  coverage, mutants and a review, but its placement read -3.1 ns on the
  forwarding loop (r44), and it stays a trial patch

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
