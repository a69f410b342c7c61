# Abstract of a routed level

read_db $::env(DB)
write_abstract_lef -bloat_occupied_layers $::env(OUT)
puts "abstract: wrote $::env(OUT)"
