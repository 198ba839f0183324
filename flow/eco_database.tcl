# the changed layout as a database, for the checks that read one
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
read_lef $::env(SRAM_LEF)
read_def $::env(DEF_IN)
write_db $::env(DB_OUT)
