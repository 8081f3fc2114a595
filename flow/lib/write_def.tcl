# DEF of a stage database, for the layout pictures
read_db $::env(ODB)
write_def $::env(DEF)
