source scripts/read_design.tcl

read_design $::env(CPS_IN)
write_verilog -remove_cells [physical_masters] $::env(CPS_OUT)
