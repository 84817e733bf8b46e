# DEF for the layout picture

read_db $::env(PCD_ODB)
write_def $::env(PCD_DEF)
