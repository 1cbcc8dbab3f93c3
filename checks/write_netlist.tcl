# Writes the Verilog netlist of a layout for the scan shift simulation

source [file join [file dirname [info script]] read_layout.tcl]

read_layout [check_env CHECK_LAYOUT]
write_verilog [check_env CHECK_NETLIST]
