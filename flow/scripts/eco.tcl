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
    [format "hold endpoints failing: %d" [sta::endpoint_violation_count min]] \
    [format "slew violations: %d, worst slack %.1f ps" [sta::max_slew_violation_count] \
      [sta::max_slew_check_slack]] \
    [format "capacitance violations: %d" [sta::max_capacitance_violation_count]]]
}

read_parasitics 5_2_route
set before [slack_summary]
puts "Before the ECO:\n[join $before \n]"

# REPAIR
# Slew and capacitance are repaired first, then setup and hold, all on the extracted
# parasitics, whether or not anything fails. The libraries and the SDC set no fanout
# limit. Only new, resized and moved cells lose their wires, and the router completes
# them around the rest. Fill cells make room for the repair.
set placed {}
set fills {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "CORE_SPACER"} {
    lappend fills [list [$inst getName] $master [$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
  } else {
    set box [$inst getBBox]
    dict set placed [$inst getName] [list [$inst getLocation] [$master getName] \
      [list [$box yMin] [$box xMin] [$box xMax] [$inst getOrient]]]
  }
}
global_route -start_incremental
remove_fillers
repair_design -slew_margin $::env(ECO_SLEW_MARGIN) -cap_margin $::env(ECO_SLEW_MARGIN)
repair_timing -setup -skip_last_gasp
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN)
detailed_placement

# CHANGES
set changes {}
set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
    continue
  }
  if {![dict exists $placed $name]} {
    lappend changes [list new $name $master]
  } else {
    lassign [dict get $placed $name] location old_master
    if {$old_master ne $master} {
      lappend changes [list resized $name $old_master $master]
    } elseif {$location ne [$inst getLocation]} {
      lappend changes [list moved $name $master]
    } else {
      continue
    }
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set touched [$net getName] $net
    }
  }
}
foreach name [dict keys $placed] {
  if {[$block findInst $name] eq "NULL"} {
    lappend changes [list removed $name [lindex [dict get $placed $name] 1]]
  }
}

# FILL
# Every fill cell that no new, resized or moved cell overlaps goes back where it was.
# The space that the changes freed and left empty gets plain filler cells of the flavour
# that stood there, because a decap cell placed anew would land on routed M1 wires, and
# the legalizer's own fill takes no notice of fill put back by script.
proc add_span {spans_name row span} {
  upvar $spans_name spans
  dict lappend spans $row $span
}

set occupied {}
set freed {}
set filled {}
foreach change $changes {
  lassign $change kind name
  if {$kind ne "new"} {
    lassign [lindex [dict get $placed $name] 2] y x0 x1 orient
    add_span freed $y [list $x0 $x1 [lindex [dict get $placed $name] 1] $orient]
  }
  if {$kind ne "removed"} {
    set box [[$block findInst $name] getBBox]
    add_span occupied [$box yMin] [list [$box xMin] [$box xMax]]
  }
}

proc overlaps {spans row x0 x1} {
  if {[dict exists $spans $row]} {
    foreach span [dict get $spans $row] {
      if {[lindex $span 0] < $x1 && $x0 < [lindex $span 1]} {
        return 1
      }
    }
  }
  return 0
}

set restored 0
foreach fill $fills {
  lassign $fill name master location orient status
  lassign $location x y
  set x1 [expr {$x + [$master getWidth]}]
  if {[overlaps $occupied $y $x $x1]} {
    add_span freed $y [list $x $x1 [$master getName] $orient]
    continue
  }
  set inst [odb::dbInst_create $block $master $name]
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus $status
  incr restored
}

# Each freed span less the changed cells' new places, in whole sites.
set site [[lindex [$block getRows] 0] getSpacing]
set plain_fill 0
dict for {y spans} $freed {
  foreach span $spans {
    lassign $span x0 x1 master_name orient
    regexp {_ASAP7_75t_([A-Z]+)$} $master_name -> flavour
    set wide [[ord::get_db] findMaster FILLER_ASAP7_75t_$flavour]
    set narrow [[ord::get_db] findMaster FILLERxp5_ASAP7_75t_$flavour]
    for {set x $x0} {$x < $x1} {incr x $site} {
      if {[overlaps $occupied $y $x [expr {$x + $site}]] || [overlaps $filled $y $x [expr {$x + $site}]]} {
        continue
      }
      set master [expr {$x + 2 * $site <= $x1 && ![overlaps $occupied $y $x [expr {$x + 2 * $site}]]
        && ![overlaps $filled $y $x [expr {$x + 2 * $site}]] ? $wide : $narrow}]
      set inst [odb::dbInst_create $block $master "eco_fill_$plain_fill"]
      $inst setOrient $orient
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
      add_span filled $y [list $x [expr {$x + [$master getWidth]}]]
      if {$master eq $wide} {
        incr x $site
      }
      incr plain_fill
    }
  }
}
puts "ECO: [expr {[llength $fills] - $restored}] of [llength $fills] fill cells gave way, $plain_fill plain filler cells fill the space left"
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental -allow_congestion
if {[llength $changes]} {
  detailed_route -output_drc $::env(REPORTS_DIR)/5_eco_drc.rpt -droute_end_iter $::env(DRT_END_ITERATION) -verbose 1
}
set report [open $::env(REPORTS_DIR)/5_eco_changes.txt w]
foreach kind {new resized moved removed} {
  puts $report [format "%-8s %d" $kind [llength [lsearch -all -index 0 $changes $kind]]]
}
puts $report "nets routed again: [dict size $touched]\n"
foreach change [lsort -index 1 $changes] {
  puts $report [join $change " "]
}
close $report
puts "ECO: [llength $changes] cells changed, [dict size $touched] nets routed again"

check_placement -verbose
global_connect
check_supplies
save_stage 5_3_eco

# REPORTS
# The repaired layout is extracted only after it is saved, which keeps the router's
# patches in the saved database.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(OBJECTS_DIR)/5_3_eco.spef
read_parasitics 5_3_eco
set after [slack_summary]
set report [open $::env(REPORTS_DIR)/5_eco_summary.txt w]
puts $report "Before the ECO:\n[join $before \n]\n\nAfter the ECO ([llength $changes] cells changed, see 5_eco_changes.txt):\n[join $after \n]"
close $report
puts [exec cat $::env(REPORTS_DIR)/5_eco_summary.txt]
report_check_types -max_slew -max_capacitance -violators > $::env(REPORTS_DIR)/5_eco_electrical.txt
