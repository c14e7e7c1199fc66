source [file join [file dirname [info script]] stage.tcl]

open_stage 3_3_stitch {ss ff}
set block [ord::get_db_block]
set start_count [llength [$block getInsts]]

# SRAM CLOCK PINS
# The tree builder puts the SRAMs on a macro tree of their own, which clocks them well
# ahead of their registers. Their clock pins are taken off before the tree and hung one
# level above the nearest leaf of the register tree after it, on the net that feeds that
# leaf buffer. The kit's SRAM view asks 50 ps of hold on every input: hung on the leaf
# itself, r08's tree needed 9,756 hold buffers, and one level up 8,629, with the same
# setup slack after the tree's repair (trial on r08's placement). r09 missed hold only at
# SRAM write-data pins.
set sram_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set iterm [$inst findITerm clk]
  lappend sram_clocks [list $iterm [[$iterm getNet] getName]]
  $iterm disconnect
}

# TREE
# The trunk gets no non-default rule, because repair_timing after a tree with one
# stops with ODB-0445.
set_wire_rc -clock -layer $::env(CTS_WIRE_LAYER)
clock_tree_synthesis -buf_list $::env(CTS_BUFFER) -root_buf $::env(CTS_BUFFER) \
  -sink_clustering_enable -repair_clock_nets -apply_ndr none
set tree_count [llength [$block getInsts]]

# BRANCH BUFFERS
# The tree builder puts each branch buffer at the centre of its region of the H-tree.
# Where the region's sinks lie at one side of it, the buffer drives all its leaves
# through long wires side by side. In r08 the buffer above the east pass-through flops
# stood 40 um west of its 15 leaf buffers, which all lay against the east edge, and
# those registers had the latest arrival of the die (make check-clock: spread 101 ps).
# A buffer that drives only leaf buffers moves to the centre of its loads when that
# lies more than CTS_BRANCH_PULL um away; the wire from its parent grows by one wire.
set branch_moves {}
foreach inst [$block getInsts] {
  if {![string match clkbuf_* [$inst getName]] || [string match clkbuf_leaf_* [$inst getName]]} {
    continue
  }
  set output [$inst findITerm Y]
  if {$output eq "NULL" || [$output getNet] eq "NULL"} {
    continue
  }
  set loads {}
  foreach iterm [[$output getNet] getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    if {![string match clkbuf_leaf_* [[$iterm getInst] getName]]} {
      set loads {}
      break
    }
    lappend loads [$iterm getInst]
  }
  if {[llength $loads] < 2} {
    continue
  }
  set sum_x 0
  set sum_y 0
  foreach load $loads {
    set box [$load getBBox]
    set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0}]
    set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0}]
  }
  set box [$inst getBBox]
  set x [expr {$sum_x / [llength $loads] - [$box getDX] / 2.0}]
  set y [expr {$sum_y / [llength $loads] - [$box getDY] / 2.0}]
  set distance [expr {abs($x - [$box xMin]) + abs($y - [$box yMin])}]
  if {$distance > [dbu $::env(CTS_BRANCH_PULL)]} {
    $inst setLocation [expr {round($x)}] [expr {round($y)}]
    $inst setPlacementStatus PLACED
    lappend branch_moves [format "%s %.1f um to the centre of %d leaf buffers" \
      [$inst getName] [microns $distance] [llength $loads]]
  }
}
puts "Branch buffers moved to their leaves: [llength $branch_moves]"
foreach move $branch_moves {
  puts "  $move"
}

# The leaves are the tree's buffers that drive a register or a clock gate.
proc tree_leaves {root_name} {
  set leaves {}
  set pending [list [[ord::get_db_block] findNet $root_name]]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set drives_register 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[string match BUF* [[$inst getMaster] getName]]} {
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL"} {
          lappend pending $output
        }
      } else {
        set drives_register 1
      }
    }
    if {$drives_register} {
      set driver [$net getFirstOutput]
      if {$driver ne "NULL"} {
        lappend leaves [list $net [$driver getInst]]
      }
    }
  }
  return $leaves
}

set sram_feeds {}
foreach entry $sram_clocks {
  lassign $entry iterm root_name
  lassign [$iterm getAvgXY] found x y
  set best ""
  set best_distance 1e12
  foreach leaf [tree_leaves $root_name] {
    lassign [[lindex $leaf 1] getLocation] leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$distance < $best_distance} {
      set best [lindex $leaf 0]
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "cts: no register leaf under $root_name for [[$iterm getInst] getName]"
  }
  set leaf_buffer [[$best getFirstOutput] getInst]
  set feed [[$leaf_buffer findITerm A] getNet]
  $iterm connect $feed
  puts [format "SRAM clock: %s/clk on %s, the input of %s, %.1f um from it" \
    [[$iterm getInst] getName] [$feed getName] [$leaf_buffer getName] [microns $best_distance]]
  lappend sram_feeds [$feed getName]
}

# SRAM FEED DRIVERS
# Each SRAM clock pin loads the branch net that it hangs on, and that net's leaf buffers
# then switch later than their neighbours. In r10 the registers under the ten loaded
# branches arrived up to 12 ps late at SS, and the spread of register arrival after the
# tree was 98.2 ps (make check-clock, limit 94 ps). The buffers that drive those branch
# nets take the stronger CTS_SRAM_FEED_BUFFER; on r10's tree this gave 88.4 ps, with the
# SRAMs clocked about 10 ps earlier, ahead of the repair below.
if {[[ord::get_db] findMaster $::env(CTS_SRAM_FEED_BUFFER)] eq "NULL"} {
  error "cts: no cell '$::env(CTS_SRAM_FEED_BUFFER)' for the SRAM feeds"
}
foreach feed [lsort -unique $sram_feeds] {
  set driver [[$block findNet $feed] getFirstOutput]
  if {$driver eq "NULL"} {
    error "cts: SRAM feed net $feed has no driver"
  }
  set driver [$driver getInst]
  set master [[$driver getMaster] getName]
  if {$master ne $::env(CTS_SRAM_FEED_BUFFER)} {
    replace_cell [get_cells [$driver getName]] $::env(CTS_SRAM_FEED_BUFFER)
    puts "SRAM feed: [$driver getName] $master to $::env(CTS_SRAM_FEED_BUFFER) on $feed"
  }
}

# CONSTRAINTS ON THE TREE
# The SDC is read again with the tree built, so that clocks are propagated and the port
# budgets count from the registers' mean arrival.
set ::clock_tree_built 1
read_constraints
set_wire_rc -clock -layer $::env(CTS_WIRE_LAYER)
estimate_parasitics -placement
report_clock_skew -setup -scenes ss -digits 1
report_clock_skew -hold -scenes ff -digits 1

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
    [expr {$tree_count - $start_count}] [expr {$end_count - $balanced_count}] $end_count] \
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
