source [file join [file dirname [info script]] .. scripts read_layout.tcl]

write_verilog $::env(NETLIST_OUT)
