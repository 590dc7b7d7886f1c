set flow_dir [file dirname [info script]]
source $flow_dir/settings.tcl

# Extraction runs in a session of its own, because it drops the router's
# patches from the database it reads, and the database must stay intact.
read_db $::env(CPS_IN)

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rcx_rules
write_spef $::env(CPS_OUT)
if {![file exists $::env(CPS_OUT)]} {
  error "extraction wrote no parasitics to $::env(CPS_OUT)"
}
