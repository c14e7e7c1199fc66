source [file join [file dirname [info script]] stage.tcl]

open_stage 3_2_global ss
set block [ord::get_db_block]

# REPAIR
estimate_parasitics -placement
repair_design

# DETAILED PLACEMENT
detailed_placement
mirror_cells $::env(MIRROR_MAX_TERMS)

# TIMING REPAIR
# The few paths that placement leaves short are repaired at their endpoints, with no
# margin, so that the placed slack still shows what the RTL gives.
estimate_parasitics -placement
repair_timing -setup
detailed_placement
check_placement -verbose
check_macros
global_connect
check_supplies
save_stage 3_2_place

# REPORTS
estimate_parasitics -placement
set cell_area 0.0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    set cell_area [expr {$cell_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
  }
}
set summary [list \
  [format "setup WNS at SS: %.1f ps" [worst_slack -max]] \
  [format "setup TNS at SS: %.1f ps" [total_negative_slack -max]] \
  [format "setup endpoints failing at SS: %d" [sta::endpoint_violation_count max]] \
  [format "hold WNS at SS: %.1f ps" [worst_slack -min]] \
  [format "hold endpoints failing at SS: %d" [sta::endpoint_violation_count min]] \
  [format "instances: %d, cell area %.0f um2" [llength [[ord::get_db_block] getInsts]] $cell_area]]
set report [open $::env(REPORTS_DIR)/3_place_summary.txt w]
puts $report [join $summary \n]
close $report
puts [join $summary \n]
report_checks -path_delay max -group_path_count 50 -endpoint_path_count 1 -sort_by_slack \
  -fields {fanout capacitance slew} -digits 1 > $::env(REPORTS_DIR)/3_place_setup.txt
report_checks -path_delay min -group_path_count 20 -endpoint_path_count 1 \
  -digits 1 > $::env(REPORTS_DIR)/3_place_hold.txt

# FAILING PATHS BY UNIT
# Failing setup endpoints are grouped by the units they start and end in, the worst
# first, for the RTL owners.
set groups {}
foreach path [find_timing_paths -path_delay max -group_path_count 10000 -endpoint_path_count 1 -slack_max 0] {
  set from [get_full_name [get_property $path startpoint]]
  set to [get_full_name [get_property $path endpoint]]
  set key "[lindex [split $from /] 0] -> [lindex [split $to /] 0]"
  if {![dict exists $groups $key]} {
    dict set groups $key [list 0 [get_property $path slack] $from $to]
  }
  dict set groups $key [lreplace [dict get $groups $key] 0 0 [expr {[lindex [dict get $groups $key] 0] + 1}]]
}
set report [open $::env(REPORTS_DIR)/3_place_units.txt w]
foreach {key entry} [lsort -real -stride 2 -index {1 1} $groups] {
  puts $report [format "%-30s %5d endpoints, worst %7.1f ps, %s to %s" $key {*}$entry]
}
close $report

# PICTURE
# The supply wires are dropped from this session, after the database is saved, so that
# the cells show in the picture.
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    foreach wire [$net getSWires] {
      odb::dbSWire_destroy $wire
    }
  }
}
save_image -width 1600 $::env(REPORTS_DIR)/placed.png
