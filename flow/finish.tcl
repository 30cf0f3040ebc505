# =============================================================================
# finish.tcl : Metal fill and final views
# =============================================================================

source flow/setup.tcl
load_stage 8_eco 1

density_fill -rules $platform_dir/fill.json
global_connect

save_stage 9_final
write_def $build/9_final.def
write_verilog $build/9_final.v
