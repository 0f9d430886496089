read_db $::env(VIEW_DATABASE)
write_def $::env(VIEW_DEF)
write_verilog $::env(VIEW_NETLIST)
