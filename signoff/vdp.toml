# =============================================================================
# vdp.toml : Sign-off configuration of the flat vdp block
# =============================================================================

include = "signoff/vdp.limits.toml"
design = "design.json"

# Twice every tool's time-out. The main layout decks took at most 27
# minutes and LVS 18 on r13.
patience = 2

# The flow's build folder; another run is judged with -D flow=FOLDER
[vars]
flow = "build/flow"

[files]
synth = "$flow/1_synth.v"
odb   = "$flow/9_final.odb"
gds   = "$flow/vdp.gds"

# Layout decks: the kit's main rules. Its extra rules (sg13g2_maximal) are
# left out, as at a release of a block over 10,000 cells: two of their flat
# single-core decks (latch-up LU.c and LU.c1, and one of 179 extra rules) had
# not finished after 180 minutes on r11. signoff/drc_extra.toml runs them on
# their own, with their times in runs/.
[decks]
extra_rules = false

# Modes

[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

# Scan chains are stitched by the flow after floorplanning

[[inserted]]
hold   = { scan_en = 0, scan_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flip-flops and the eight chains are inserted by the flow, the RTL ties scan_out to 0"

# Asynchronous resets

[[crossing]]
scheme = "reset"
from   = ["rst_core_n"]
to     = ["u_core_reset_sync.stage1", "u_core_reset_sync.stage2"]
modes  = ["func"]
reason = "core reset, asserted asynchronously and released through a two-stage synchronizer on clk"

[[crossing]]
scheme = "reset"
from   = ["rst_ctrl_n"]
to     = ["u_ctrl_reset_sync.stage1"]
modes  = ["func"]
reason = "control reset, sampled as data by a two-stage synchronizer on clk_ctrl whose output clears the control registers synchronously"

[[crossing]]
scheme = "other"
from   = ["rst_core_n"]
to     = ["u_scratchpad.g_sram[*].u_sram.u_macro.A_MEN"]
modes  = ["func"]
reason = "the core reset pin gates each SRAM enable through logic alone, so that no access starts from the second clock edge after the fall while the request registers clear at the edges; every other SRAM pin changes only at clock edges, the one-period maximum delay of constraints/func.sdc bounds this path, and tests/reset_race sweeps the fall against the SRAM clock edge"

# Structure

[[allow]]
what   = "unread_input"
names  = ["axi_araddr[0]", "axi_araddr[1]", "axi_awaddr[0]", "axi_awaddr[1]"]
reason = "every control register is a 32-bit word on a word-aligned address, so the two low address bits are not decoded"
