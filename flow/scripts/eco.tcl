source [file join [file dirname [info script]] stage.tcl]

set ::clock_tree_built 1
open_stage 5_2_route {ss ff}
set block [ord::get_db_block]
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# PARASITICS
proc read_parasitics {name} {
  foreach corner {ss ff} {
    read_spef -corner $corner $::env(OBJECTS_DIR)/$name.spef
  }
}

proc slack_summary {} {
  return [list \
    [format "setup WNS at SS: %.1f ps" [worst_slack -max -corner ss]] \
    [format "setup TNS at SS: %.1f ps" [total_negative_slack -max -corner ss]] \
    [format "hold WNS at SS: %.1f ps" [worst_slack -min -corner ss]] \
    [format "hold WNS at FF: %.1f ps" [worst_slack -min -corner ff]] \
    [format "hold TNS at FF: %.1f ps" [total_negative_slack -min -corner ff]] \
    [format "setup endpoints failing: %d" [sta::endpoint_violation_count max]] \
    [format "hold endpoints failing: %d" [sta::endpoint_violation_count min]]]
}

read_parasitics 5_2_route
set before [slack_summary]
puts "Before the ECO:\n[join $before \n]"

# REPAIR
# Setup and hold are repaired on extracted parasitics. Only new, resized and moved cells
# lose their wires, and the router completes them around the rest.
# Fill cells make room for the repair and are put back around it.
set placed {}
foreach inst [$block getInsts] {
  dict set placed [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}
set changed 0
if {[worst_slack -max] < 0 || [worst_slack -min] < 0} {
  global_route -start_incremental
  remove_fillers
  repair_timing -setup -skip_last_gasp
  repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN)
  detailed_placement
  filler_placement $::env(FILL_CELLS)
  set touched {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
      continue
    }
    if {[dict exists $placed $name]
        && [dict get $placed $name] eq [list [$inst getLocation] [[$inst getMaster] getName]]} {
      continue
    }
    incr changed
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set touched [$net getName] $net
      }
    }
  }
  dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  global_route -end_incremental -allow_congestion
  detailed_route -output_drc $::env(REPORTS_DIR)/5_eco_drc.rpt -droute_end_iter $::env(DRT_END_ITERATION) -verbose 1
  puts "ECO: $changed cells new, resized or moved, [dict size $touched] nets routed again"
}
check_placement -verbose
global_connect
check_supplies
save_stage 5_3_eco

# REPORTS
# A repaired layout is extracted only after it is saved, which keeps the router's patches.
if {$changed} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(OBJECTS_DIR)/5_3_eco.spef
  read_parasitics 5_3_eco
}
set after [slack_summary]
set report [open $::env(REPORTS_DIR)/5_eco_summary.txt w]
puts $report "Before the ECO:\n[join $before \n]\n\nAfter the ECO ($changed cells new, resized or moved):\n[join $after \n]"
close $report
puts [exec cat $::env(REPORTS_DIR)/5_eco_summary.txt]
