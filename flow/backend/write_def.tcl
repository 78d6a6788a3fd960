read_db $::env(STAGE_DB)
write_def $::env(STAGE_DEF)
