read_db $::env(INPUT)
set_thread_count $::env(THREADS)

# Extraction drops the router's patches from the database in memory, so it runs in a session of
# its own and only the SPEF is kept.
define_process_corner -ext_model_index 0 $::env(CORNER)
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(SPEF)
