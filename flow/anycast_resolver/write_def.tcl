# Stage database to DEF

read_db $::env(STAGE_ODB)
write_def $::env(STAGE_DEF)
puts "wrote $::env(STAGE_DEF)"
