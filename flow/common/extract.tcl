# Extracted parasitics of a routed level at one RC corner
read_db $::env(DATABASE)
define_process_corner -ext_model_index $::env(RC_MODEL) X
extract_parasitics -ext_model_file $::env(RC_RULES)
write_spef $::env(SPEF_FILE)
