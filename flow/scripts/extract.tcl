source [file join [file dirname [info script]] stage.tcl]

read_db $::env(RESULTS_DIR)/5_2_route.odb

# EXTRACTION
# The routed database is extracted in a session of its own and never saved from it,
# because extract_parasitics drops the router's patches from the database it runs on.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(OBJECTS_DIR)/5_2_route.spef
