read_db $::env(ECO_IN)
write_db $::env(ECO_DIR)/final.odb
write_def $::env(ECO_DIR)/final.def
write_verilog $::env(ECO_DIR)/final.v
