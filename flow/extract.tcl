source flow/common.tcl
# EXTRACT_STAGE names the database, without its extension, and the SPEF
read_stage $::env(EXTRACT_STAGE).odb
set_thread_count $::env(THREADS)

# parasitics of the routed database, for the repair round that follows
# Extraction drops the router's patches from the database in memory, so this
# session writes only the SPEF and never the database. ASAP7 has one set of
# extraction rules, which serves both corners.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
set spef $::env(BUILD)/$::env(EXTRACT_STAGE).spef
write_spef $spef.tmp
file rename -force $spef.tmp $spef
