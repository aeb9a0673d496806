# DEF of the placed design

read_db $::env(ODB)
write_def $::env(DEF)
