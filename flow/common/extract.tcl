# Extracted parasitics of a routed level at one RC corner of the platform's rules
read_db $::env(DATABASE)
define_process_corner -ext_model_index $::env(RC_MODEL) X
extract_parasitics -ext_model_file $::env(RC_RULES)
write_spef $::env(SPEF_FILE)
