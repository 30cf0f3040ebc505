# =============================================================================
# vdp.toml : Sign-off configuration of the flat vdp block
# =============================================================================

include = "signoff/vdp.limits.toml"
design = "design.json"

# The kit's latch-up rules run flat on one core and had not finished after
# 180 minutes at the default patience of 3 (r11).
patience = 8

# The flow's build folder; another run is judged with -D flow=FOLDER
[vars]
flow = "build/flow"

[files]
synth = "$flow/1_synth.v"
odb   = "$flow/9_final.odb"
gds   = "$flow/vdp.gds"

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

# Structure

[[allow]]
what   = "unread_input"
names  = ["axi_araddr[0]", "axi_araddr[1]", "axi_awaddr[0]", "axi_awaddr[1]"]
reason = "every control register is a 32-bit word on a word-aligned address, so the two low address bits are not decoded"
