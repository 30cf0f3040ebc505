# =============================================================================
# extract.tcl : Extraction of a routed database in a session of its own
# =============================================================================
#
# Reads EXTRACT_DB and writes EXTRACT_SPEF with the kit's rules and cut
# resistances, nominal, as sign-off extracts. extract_parasitics rewrites
# the routed wires of the database it works on: on r21's final database it
# dropped all 116,451 patch rectangles (minimum area) and re-encoded the
# wires, and a database saved after it failed sign-off's routing check on
# minimum area (r22). It therefore runs here, on a copy read from disk, and
# nothing is saved.

set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set_thread_count $::env(THREADS)
read_db $::env(EXTRACT_DB)
source flow/cut_resistances.tcl
kit_cut_resistances
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/IHP_rcx_patterns.rules
write_spef $::env(EXTRACT_SPEF)
