# extraction of a routed database with the platform's rules, as the flow's final report does, into one SPEF
read_db $::env(X_DB)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(X_SPEF)
