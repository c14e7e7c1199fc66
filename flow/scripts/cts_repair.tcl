source [file join [file dirname [info script]] stage.tcl]

# The SDC is read in a session of its own once the port branches and the scan order are
# in place, so that the port budgets count from the register nearest the mean arrival of
# the tree as it now stands. In a trial that repaired in the tree's session, the
# reference register had been chosen before the port registers moved, and a fresh
# session then read a hold WNS of -21.8 ps at FF where the stage had left -2.6 ps.
set ::clock_tree_built 1
open_stage 4_0_tree {ss ff}
set block [ord::get_db_block]
set_wire_rc -clock -layer $::env(CTS_WIRE_LAYER)
estimate_parasitics -placement
set tree_count 0
foreach inst [$block getInsts] {
  incr tree_count [string match clkbuf_* [$inst getName]]
}

# CLOCK GATES
# The registers behind each clock gate are compared with the ungated ones at SS, on their
# mean clock arrival, so that the record shows how well the tree balanced the gates.
proc clock_source_gate {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      return [$inst getName]
    }
    if {![regexp {^(BUF|CKINV|INV)} $master]} {
      return ""
    }
    set net [[$inst findITerm A] getNet]
  }
  return ""
}

set arrivals {}
dict for {pin corners} [dict get [::clock_arrival::latencies] core_clk] {
  if {[dict exists $corners ss]} {
    set inst [sta::sta_to_db_inst [$pin instance]]
    set gate [clock_source_gate [$inst findITerm [get_property $pin lib_pin_name]]]
    dict lappend arrivals $gate [expr {[dict get $corners ss] * 1e12}]
  }
}
set gate_report {}
dict for {gate values} $arrivals {
  set values [lsort -real $values]
  lappend gate_report [format "%-52s %5d registers, %6.1f to %6.1f ps, mean %6.1f ps" \
    [expr {$gate eq "" ? "ungated" : $gate}] [llength $values] [lindex $values 0] [lindex $values end] \
    [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]]
}
puts [join $gate_report \n]
set balanced_count [llength [$block getInsts]]

# REPAIR
repair_clock_nets
estimate_parasitics -placement
repair_timing -setup
repair_timing -hold -hold_margin $::env(CTS_HOLD_MARGIN)

# DETAILED PLACEMENT
detailed_placement
mirror_cells $::env(MIRROR_MAX_TERMS)
check_placement -verbose

# TRUNK RULE
# Nets of the tree that drive only tree cells get double spacing. Leaf nets keep the
# default rule, which the pin access of the registers needs. Double width is left out,
# because the router could not join the wide wires to the buffers' pins and vias with
# plain rectangles, and the rect-only faults of those nets did not converge.
create_ndr -name clock_trunk -spacing {*2}
set trunk_rule [$block findNonDefaultRule clock_trunk]
set trunk_nets 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set leaf 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && ![regexp {^(BUF|CKINV)} [[[$iterm getInst] getMaster] getName]]} {
      set leaf 1
      break
    }
  }
  if {!$leaf && [llength [$net getITerms]] > 1} {
    $net setNonDefaultRule $trunk_rule
    incr trunk_nets
  }
}
puts "Trunk rule on $trunk_nets clock nets"
check_macros
global_connect
check_supplies
save_stage 4_1_cts

# REPORTS
estimate_parasitics -placement
set end_count [llength [$block getInsts]]
set summary [list \
  [format "setup WNS at SS: %.1f ps" [worst_slack -max -corner ss]] \
  [format "setup TNS at SS: %.1f ps" [total_negative_slack -max -corner ss]] \
  [format "setup endpoints failing: %d" [sta::endpoint_violation_count max]] \
  [format "setup WNS at FF: %.1f ps" [worst_slack -max -corner ff]] \
  [format "hold WNS at SS: %.1f ps" [worst_slack -min -corner ss]] \
  [format "hold TNS at SS: %.1f ps" [total_negative_slack -min -corner ss]] \
  [format "hold WNS at FF: %.1f ps" [worst_slack -min -corner ff]] \
  [format "hold TNS at FF: %.1f ps" [total_negative_slack -min -corner ff]] \
  [format "hold endpoints failing: %d" [sta::endpoint_violation_count min]] \
  [format "tree buffers: %d, repair cells: %d, instances: %d" \
    $tree_count [expr {$end_count - $balanced_count}] $end_count] \
  "trunk nets with double spacing: $trunk_nets"]
foreach clock {core_clk apb_clk} {
  foreach corner {ss ff} {
    lappend summary [format "%s mean register arrival at %s: %.1f ps" $clock [string toupper $corner] \
      [mean_clock_arrival $clock $corner]]
  }
}
set report [open $::env(REPORTS_DIR)/4_cts_summary.txt w]
puts $report [join $summary \n]
close $report
puts [join $summary \n]

set report $::env(REPORTS_DIR)/4_cts_clocks.txt
file delete -force $report
set gates [open $report w]
puts $gates "core_clk register arrival at SS by clock gate, after the tree and before repair"
puts $gates [join $gate_report \n]
close $gates
foreach corner {ss ff} {
  report_clock_skew -setup -scenes $corner -digits 1 >> $report
  report_clock_skew -hold -scenes $corner -digits 1 >> $report
}
report_clock_latency -digits 1 >> $report
puts [exec cat $report]
report_checks -path_delay max -scenes ss -group_path_count 50 -endpoint_path_count 1 \
  -fields {fanout capacitance slew} -digits 1 > $::env(REPORTS_DIR)/4_cts_setup.txt
report_checks -path_delay min -scenes ss -group_path_count 20 -endpoint_path_count 1 \
  -digits 1 > $::env(REPORTS_DIR)/4_cts_hold_ss.txt
report_checks -path_delay min -scenes ff -group_path_count 20 -endpoint_path_count 1 \
  -digits 1 > $::env(REPORTS_DIR)/4_cts_hold_ff.txt
