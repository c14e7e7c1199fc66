source [file join [file dirname [info script]] stage.tcl]

set ::clock_tree_built 1
read_libraries {ss}
read_db $::env(HANDOFF_ODB)
read_constraints

write_sdc -no_timestamp -digits 3 $::env(HANDOFF_SDC)
