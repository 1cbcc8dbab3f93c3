# Deliberate bad input for the timing check: 30 delay cells in front of the index table's clock pin.
source [file join [file dirname [info script]] common.tcl]

set macro [macro_named u_idx_table.u_sram.u_macro]
set box [$macro getBBox]
insert_delay_cells [$macro findITerm clk] 30 [expr {[$box xMax] + 2160}] [$box yMin]
write_fault
