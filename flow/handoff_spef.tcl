# Parasitics of the routed block at one corner

set_thread_count $::env(THREADS)
read_db $::env(HANDOFF_DB)

extract_parasitics -ext_model_file $::env(RULES)
write_spef $::env(SPEF_FILE)
