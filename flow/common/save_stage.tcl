# DATABASE, DEF AND NETLIST
# OpenROAD reads the DEF, since it cannot read this database.
set output_root [file rootname $::env(FLOW_OUTPUT)]
write_db $output_root.odb
write_def $output_root.def
write_verilog $output_root.v
