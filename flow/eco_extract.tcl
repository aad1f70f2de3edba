# Extraction of a routed database into SPEF, in a session of its own
set_thread_count $::env(THREADS)
read_db $::env(ECO_ODB)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
write_spef $::env(ECO_SPEF)
