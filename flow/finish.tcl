# =============================================================================
# finish.tcl : Final database, DEF and netlist
# =============================================================================

source flow/setup.tcl
load_stage 8_skew 1

# The block carries no metal fill. The chip fills and checks density over
# the whole die, and TopMetal2, which the platform's fill rules also cover,
# belongs to the chip.
global_connect

save_stage 9_final
write_def $build/9_final.def
write_verilog $build/9_final.v
