source [file join [file dirname [info script]] stage.tcl]

# The SDC is read after the extracted parasitics, because its port budgets count from the
# register nearest the mean arrival as the SDC finds it. Read first, it chose that register
# without the extracted wires, and x04's ECO repaired hold against a reference 16 ps later
# at FF than sign-off's.
set ::clock_tree_built 1
read_libraries {ss ff}
read_db $::env(RESULTS_DIR)/5_2_route.odb
source $::env(RC_FILE)
set_dont_use $::env(STAGE_DONT_USE)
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

# The SPEF is read again after the SDC, because the SDC's port loads come after the first
# read and are timed from a stale reduction of the port nets until then: on x04's routed
# layout, the SS setup slack of out_valid read 89.8 ps before the second read and 82.5 ps
# after it.
read_parasitics 5_2_route
read_constraints
read_parasitics 5_2_route
set before [slack_summary]
puts "Before the ECO:\n[join $before \n]"

# NOTHING TO REPAIR
# The detailed router sweeps the whole die in each of its iterations, so even a handful
# of new cells costs about an hour of routing (r08: 22 minutes an iteration). Where the
# extracted layout breaks no slew, capacitance, setup or hold check at SS or FF, the
# routed database is saved as the ECO's, with the reports that say so.
set failures [expr {[sta::endpoint_violation_count max] + [sta::endpoint_violation_count min]
  + [sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
if {$failures == 0} {
  set report [open $::env(REPORTS_DIR)/5_eco_changes.txt w]
  puts $report "no repair: the extracted routed layout breaks no slew, capacitance, setup or hold check"
  close $report
  save_stage 5_3_eco
  file copy -force $::env(OBJECTS_DIR)/5_2_route.spef $::env(OBJECTS_DIR)/5_3_eco.spef
  set report [open $::env(REPORTS_DIR)/5_eco_summary.txt w]
  puts $report "Before the ECO:\n[join $before \n]\n\nNo repair: nothing failed, and the routed layout is the ECO's."
  close $report
  file delete -force $::env(REPORTS_DIR)/5_eco_drc.rpt
  report_check_types -max_slew -max_capacitance -violators > $::env(REPORTS_DIR)/5_eco_electrical.txt
  puts [exec cat $::env(REPORTS_DIR)/5_eco_summary.txt]
  exit
}

# REPAIR
# Slew and capacitance are repaired first, then setup and hold, all on the extracted
# parasitics. The libraries and the SDC set no fanout limit. Only new and resized cells
# lose their wires, and the router completes them around the rest. Fill cells make room
# for the repair.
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

# PLACEMENT
# Only new and resized cells move: every other cell is locked while they are legalized,
# and placed again after. A new cell keeps one site clear on each side, so that the
# pins of the routed cells beside it keep the access that their wires use.
set locked {}
set fresh {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
    continue
  }
  set name [$inst getName]
  if {![dict exists $placed $name]} {
    lappend fresh $inst
  } elseif {[lindex [dict get $placed $name] 1] eq [[$inst getMaster] getName]
            && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
foreach inst $fresh {
  dpl::set_padding_inst $inst 1 1
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
foreach inst $fresh {
  dpl::set_padding_inst $inst 0 0
}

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

# SUPPLIES
# New cells, and fill put back or added, have their supply pins joined to the grid before
# the router sees them. Left unjoined, their rails stood beside the grid's M1 and M2 rails
# as shapes of no net: r09's first ECO route kept 882 M1 and 919 M2 spacing faults through
# its iterations, and stopped on pins without access point next to them.
global_connect
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental -allow_congestion

# CLOCK TRUNK RULE
# The tree's trunk nets carry a double-spacing rule. On a routed layout the router holds
# their existing wires, which join the pins with a taper to the default rule, to that
# rule again, and reports spacing faults against the M1 and M2 supply rails all over the
# die: on r09's routed database, 1,523 of the 1,529 faults left after two iterations
# were such, none near the changed cells, and the ECO route did not converge. The rule is
# taken off before the ECO's route; the sign-off routing check holds these nets to the
# LEF's spacing, as every other net. With it off, the same ECO on r09's routed database
# left 222 faults after the first iteration (was 1,750) and 7 after the second.
set ndr_nets 0
foreach net [$block getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
    incr ndr_nets
  }
}
puts "ECO: double-spacing rule taken off $ndr_nets clock nets before the detailed route"

# DETAILED ROUTE
# The router can stop with DRT-1231, a pin without access point, on a cell that the ECO
# did not touch: r08's ECO stopped so in its third iteration, on a scan enable pin beside
# its new hold buffers. The wires of every net on that cell are then taken off and the
# route runs again; after ECO_ROUTE_RETRIES such rounds every signal wire
# is taken off and the whole layout is routed again along the global route's guides.
proc route_eco {} {
  utl::teeStringBegin
  set failed [catch {
    detailed_route -output_drc $::env(REPORTS_DIR)/5_eco_drc.rpt \
      -droute_end_iter $::env(DRT_END_ITERATION) -verbose 1
  } message]
  set log [utl::teeStringEnd]
  if {!$failed} {
    return ""
  }
  if {![regexp {DRT-1231\] Pin (\S+) does not have access point} $log -> pin]} {
    error "ECO detailed route: $message"
  }
  return $pin
}

proc destroy_wires {nets} {
  foreach net $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
}

set route_rounds 0
if {[llength $changes]} {
  set pin [route_eco]
  while {$pin ne ""} {
    incr route_rounds
    puts "ECO: round $route_rounds of the detailed route stopped at pin $pin without access point"
    if {$route_rounds > $::env(ECO_ROUTE_RETRIES)} {
      puts "ECO: every signal wire is taken off and the layout is routed again"
      set nets {}
      foreach net [$block getNets] {
        if {[$net getSigType] ni {POWER GROUND}} {
          lappend nets $net
        }
      }
      destroy_wires $nets
      set pin [route_eco]
      if {$pin ne ""} {
        error "ECO detailed route: DRT-1231 at $pin after the whole layout lost its wires"
      }
      break
    }
    # The router names the pin as the database does, brackets escaped or not.
    set inst [$block findInst [file dirname $pin]]
    if {$inst eq "NULL"} {
      set inst [$block findInst [string map {\\ ""} [file dirname $pin]]]
    }
    if {$inst eq "NULL"} {
      error "ECO detailed route: no instance [file dirname $pin] for pin $pin"
    }
    set nets {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        lappend nets $net
        dict set touched [$net getName] $net
      }
    }
    destroy_wires $nets
    set pin [route_eco]
  }
}
set report [open $::env(REPORTS_DIR)/5_eco_changes.txt w]
foreach kind {new resized moved removed} {
  puts $report [format "%-8s %d" $kind [llength [lsearch -all -index 0 $changes $kind]]]
}
puts $report "nets routed again: [dict size $touched]"
puts $report "detailed route rounds stopped at a pin without access point: $route_rounds\n"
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
