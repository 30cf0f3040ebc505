# Rangeley-VDP

Rangeley-VDP is the execution datapath of a camera encoder processor's video
kernel engine. It executes one decoded bundle of up to four operations per
cycle in four SIMD/VLIW slots, on a flip-flop register file with eight read
and four write ports. Six 256x32 SRAMs hold a 4 KB reference search window
and two ping-pong macroblock buffers, which a frame DMA fills over a 64-bit
port. An AXI4-Lite slave on the 70 MHz control clock gives status, bank
mapping and debug access. The block is implemented flat on IHP SG13G2 at
140 MHz (7.14 ns at the slow corner).

![Routed layout of run r54](doc/layout_routed.png)

Routed layout of run r54 (commit ce62653, RTL fbecce5), release 1.5:
Metal2 to TopMetal1 from the GDS, the six SRAMs in two rows along the south
edge, the memory channel between them and the logic above. Drawn by
`scripts/gds_image.py` (`make picture-routed`). The loop picture
(`doc/layout_loop.png`) and the placement picture are r41's.

## Status

The RTL at 3bf6576 mends a core reset hazard: the registers that drive the
SRAM pins had asynchronous clears, so a reset that fell close to a `clk`
edge could let a macro write a word that no access was writing. They now
clear at the first `clk` edge or have no reset, and the `rst_core_n` pin
gates every `A_MEN` (specification, section 5.2). Two tests show it: the
reset cone check (`make reset-cone`) reads every SRAM pin's fan-in from the
RTL, and the reset race test (`make reset-race`) simulates the placed
netlist with its SDF delays while `rst_core_n` falls at 25 ps steps before
the SRAM clock edge. Both pass on the mended RTL. On the earlier RTL the
cone check fails all 36 pin groups, and the sweep fails 51 of 711 points on
its placed netlist and 85 of 713 on release 1.5's final netlist, rebuilt
with its extraction.

The layout of the mended RTL is not signed off. Run r58, `make THREADS=8
signoff` of 3bf6576 from a clean checkout, resynthesized the mended RTL and
read SIGNOFF FAIL on setup (-0.447 ns), an SRAM output's capacitance, clock
slew and the then unlisted reset crossing, because global placement of the
new netlist spread the operand groups. The flow of ca0ee5f therefore places
the netlist of the earlier RTL and gives it the mend right after global
placement (`flow/reset_mend.tcl`). Run r59, `make THREADS=8 signoff` of
ca0ee5f from a clean checkout, read SIGNOFF FAIL with 26 checks passed,
among them equivalence with the current RTL, crossings, electrical, LVS and
the main DRC decks. It failed on three:

- setup at the slow corner, -0.051 ns on six forwarding loop endpoints
  (TNS -0.25 ns);
- clock slew at the typical corner, 198 ps against 150 ps on four
  flip-flops of one leaf, which the routed-block area step had sized down
  to `buf_4` over 0.161 pF of wire;
- the record check, on timed and excepted endpoint counts that the mend
  itself moves (the tied reset pins and the gates under the reset's
  maximum delay), to be written with `--record` once the block passes.

Among the project's scripts on r59, the register file report failed on the
same setup paths and the utilization report (45.81% placed, 47.92% routed),
while the reset sweep on the final netlist with its extracted delays (711
of 711 points), the scan shift (8 of 8 chains), the four-state check and
the random-start bench passed
([runs/r58_r59_reset_mend.rst](runs/r58_r59_reset_mend.rst)).

Release 1.5, described below, was laid out from the RTL before the mend
(fbecce5) and does not carry it. It stays the last signed-off layout. The
table gives its figures (r54) beside r59's and release 1.4's (r48).

Release 1.5 passes sign-off. Run r54, `make THREADS=8 signoff` in a clone
of ce62653 (RTL fbecce5) with the stages up to the routed block taken over
from r52, a clean build of c800762 whose stage inputs up to routing are
the same, read SIGNOFF FAIL in its `signoff run` on the record check alone
(cell area and power moved with the area recovered, 28 passed), and
`signoff run signoff/vdp.toml --record` on its build read SIGNOFF PASS (28
passed) and rewrote `runs/signoff.csv` from r54, and `signoff run
signoff/vdp.toml --release` on the same build read SIGNOFF PASS (29
passed, the record among them). Run r55, `make THREADS=8 signoff` in a
clean clone of 16ddf03 with nothing taken over, rebuilt r54's databases and
netlist byte for byte (the GDS differs in its header dates alone), and
its `signoff run` read SIGNOFF PASS (29 passed) with only the utilization
report failing among the project's scripts; `signoff run signoff/vdp.toml --release` on r55's build then read SIGNOFF
PASS (29 passed)
([runs/r55_r56_area.rst](runs/r55_r56_area.rst)). The block is not signed off as a whole, because
the project's utilization report exceeds the bounds derived in the
specification, and `make signoff` ends with that failure. Against release
1.4 the routed-block ECO sizes cells and leaf clock buffers down where the
extraction leaves slack, keeps its best round, and a stage after routing
takes the balancing buffer ahead of the IN register clock gates out of the
tree ([runs/r52_r54_area.rst](runs/r52_r54_area.rst)). Where the area
goes is in [runs/r48_r50_area.rst](runs/r48_r50_area.rst). The table gives
each target against r54 and r48 (release 1.4) from sign-off and the
project's scripts on their builds.

| Target | Specification | r54 (release) | r59 (mended RTL) | r48 | State, release / mended |
|---|---|---|---|---|---|
| Bench on RTL, 12 runs | every run passes | 12 of 12 | 12 of 12 | 12 of 12 | met |
| RTL bench from random initial values | every run passes | 24 of 24 | 24 of 24 | 24 of 24 | met |
| SAD search throughput | at most 64 cycles per candidate | 64 | 64 | 64 | met |
| Coverage and mutants | 90%; 26 of 30 and 14 of 20 | pass | pass | pass | met |
| Equivalence, RTL against netlist | pass | pass | pass | pass | met |
| Gate-level runs, synthesized and final netlist | every run from every start | 24 of 24 | 24 of 24 | 24 of 24 | met |
| Scan shift through every chain, final netlist | every chain passes | 8 of 8 | 8 of 8 | 8 of 8 | met |
| Cell count | about 32,000 (limit 64,000) | 90,827 synthesized, 63,111 final | 91,047 synthesized, 63,229 final | 90,827, 63,074 | above estimate |
| Outline | 1.6:1, 2,064 x 1,290 um | goals pass | goals pass | goals pass | met |
| Utilization, placed (floorplan check) | at most 46% | 45.8% | 45.8% | 45.8% | met |
| Utilization, placed / routed (derived bounds) | 43.5% / 46.5% | 45.77% / 47.84% | 45.81% / 47.92% | 45.77% / 49.04% | open |
| Clock skew / insertion, slow | 0.6 / 2.7 ns | 0.536 / 2.513 ns | 0.531 / 2.447 ns | 0.497 / 2.513 ns | met |
| Clock pin slew, typical | at most 150 ps | pass | 198 ps on 4 pins | pass | met / open |
| Operand group arrival spread, slow | 0.20 ns | 0.117 ns | 0.117 ns | 0.116 ns | met |
| Setup, slow corner | no violation | +0.0079 ns | -0.051 ns | +0.0005 ns | met / open |
| Forwarding / register file read, slow setup | positive | +0.008 / +1.686 ns | -0.051 / +1.684 ns | +0.000 / +1.767 ns | met / open |
| Hold, both modes, every corner | no violation | pass (+0.026 ns) | pass (+0.031 ns) | pass (+0.026 ns) | met |
| Slew, capacitance, fanout, port buffers | kit limits, fanout 8, buffered ports | pass | pass | pass | met |
| Routing and antennas | clean | clean | clean | clean | met |
| Hold buffers on read or forwarding paths | none | 0 of 728 | 0 of 719 | 0 of 729 | met |
| Static IR drop | 3% per rail | 0.064% | 0.062% | 0.066% | met |
| Power, sustained workload, typical | -- | 41.25 mW | 41.37 mW | 45.11 mW | -- |
| LVS | clean | pass | pass | pass | met |
| DRC, main decks | clean | clean | clean | clean | met |
| DRC, extra rules | clean | split decks clean, flat deck not finished | not run | split decks clean, flat deck stopped | open / not run |
| Crossings | pass | pass | pass | pass | met |

The open items are listed below with their best figure, and
[signoff/pending](signoff/pending) and [runs/](runs/README.rst) give the detail.
The releases are described in [runs/releases.rst](runs/releases.rst), and the
known weaknesses in section 12 of [doc/integration.rst](doc/integration.rst).

- The layout of the mended RTL (r59, ca0ee5f): setup -0.051 ns on six
  forwarding loop endpoints and 198 ps of clock slew at the typical corner
  on one leaf that the routed-block area step sized down, so it is not
  signed off and release 1.5 is the last signed-off layout. A trial on
  r59's routed block (`runs/trials/r59_final_fix.tcl`) cleared the clock
  slew with the leaf set back to `buf_16`, but its setup sizing, judged
  before the incremental route, ended at -0.059 ns
  ([runs/r58_r59_reset_mend.rst](runs/r58_r59_reset_mend.rst))
- Utilization, 45.77% placed and 47.84% routed (r54, r55; r59 45.81% and
  47.92%) against derived
  bounds of 43.5% and 46.5%. The ECO's area steps took 31,184 um2 off the
  routed block (49.04% on r48). Timing-driven placement keeps buffers on
  nets with slack to spare, because its rebuffering keeps three quarters of
  each net's slack. Trial r56 takes out, at placement, the repair buffers
  whose slack covers the load their driver takes over (2,642 buffers,
  21,212 um2): placed 45.0%, 47.16% routed after the ECO's first round, at -0.152 ns (r52: -0.177 ns);
  its second ECO round stopped in detailed routing (DRT-0352, congested
  guides), because the ECO's antenna passes cleared the router's
  congestion allowance; they now keep it. Run r57, `make THREADS=8
  signoff` of f196677 (the step and that fix) from a clean checkout,
  routed at 47.19% (44.99% placed) but read SIGNOFF FAIL on one setup
  endpoint (-2.5 ps, forwarding loop) and one hold endpoint (-3.1 ps, an
  SRAM data input), so the step is not kept and main's flow is release
  1.5's with the antenna fix, which no run of that flow has rebuilt. With no timing buffers kept at all (r49) the
  placement reads 44.2%, so the placed bound is out of reach of buffer
  removal on this netlist
  ([runs/r57_place_buffer_step.rst](runs/r57_place_buffer_step.rst))
- The kit's extra DRC rules, which sign-off does not run: the three split
  decks were clean on r54's GDS (873, 844 and 788 s) and again on r55's,
  and the flat deck has never finished (no result after 5 h 58 on r55's
  GDS)
- Setup passes by 7.9 ps at the slow corner, on the operand registers'
  inputs from the units, so the block has little setup margin
- The skew stage (`flow/skew_eco.tcl`) routes its changed clock net in a
  session of its own after the ECO; it ran clean on r54, on r55 (the same
  databases) and on r57, whose routing check passed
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
netlist. On this project's 15-core machine a run of 2761722 took 655 s. Every recorded figure uses 8 threads, because placements at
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
round's as `8_route_round_N.odb`, and the `skew` stage follows it.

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
