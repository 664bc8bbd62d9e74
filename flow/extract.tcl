# Extraction of a routed database in a session of its own, which writes no database:
# extraction drops the router's patches from the database it reads.
source flow/open.tcl
read_db $::env(EXTRACT_ODB)
define_process_corner -ext_model_index 0 $rcx_rules
extract_parasitics -ext_model_file $rcx_rules
write_spef $::env(EXTRACT_SPEF)
