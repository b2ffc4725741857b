# Layout as DEF

read_db $::env(INPUT_DB)
write_def $::env(OUTPUT_DEF)
