# Stage database to DEF

read_db $::env(ODB)
write_def $::env(DEF)
puts "wrote $::env(DEF)"
