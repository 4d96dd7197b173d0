read_db $::env(EQCHECK_ODB)
write_verilog $::env(EQCHECK_VERILOG)
