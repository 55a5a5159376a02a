# DEF of a database, for KLayout

read_db $::env(DB)
write_def $::env(DEF)
puts "def: wrote $::env(DEF)"
