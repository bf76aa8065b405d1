# Verilog netlist of a layout, for the checks that simulate or prove it

source $::env(FLOW_DIR)/read_libraries.tcl
read_def $::env(NETLIST_DEF)
write_verilog $::env(NETLIST_OUT)
