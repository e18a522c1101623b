read_db $::env(FILL_LAYOUT)
write_def $::env(FILL_DEF)
