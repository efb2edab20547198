# DEF of one database, for the revision comparison
read_db $::env(DEF_DATABASE)
write_def $::env(DEF_OUT)
