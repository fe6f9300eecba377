# DEF of a saved layout, for sign-off's early run
read_db $::env(DATABASE)
write_def $::env(DEF_FILE)
