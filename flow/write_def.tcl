# Stage database as DEF

read_db $::env(STAGE_DB)
write_def $::env(STAGE_DEF)
puts "def: wrote $::env(STAGE_DEF)"
