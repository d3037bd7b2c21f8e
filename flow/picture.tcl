read_db $::env(BUILD)/placed.odb
write_def $::env(BUILD)/placed.def
