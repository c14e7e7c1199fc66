source [file join [file dirname [info script]] stage.tcl]

open_stage 3_2_place ss
set db [ord::get_db]
set block [ord::get_db_block]
set chain_count $::env(SCAN_CHAINS)
set tail_chain [expr {$chain_count - 1}]
set core_clock core_clk
set tail_clock apb_clk

proc port_center {name} {
  set box [[[ord::get_db_block] findBTerm $name] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# CLOCK DOMAINS
# A register's domain is the clock port reached from its clock pin back through clock
# gates and buffers. Anything else on the way, an inverter included, stops the stage.
set clock_ports {}
proc clock_port {net} {
  set key [$net getName]
  if {[dict exists $::clock_ports $key]} {
    return [dict get $::clock_ports $key]
  }
  set port ""
  while {$port eq ""} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        set port [$bterm getName]
      }
    }
    if {$port ne ""} {
      break
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      error "scan: clock net $key has no driver"
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|HB)} $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      error "scan: clock net $key is driven by [$inst getName] ($master), neither a clock gate nor a buffer"
    }
  }
  dict set ::clock_ports $key $port
  return $port
}

proc register_domain {inst} {
  foreach pin {CLK clk} {
    set iterm [$inst findITerm $pin]
    if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
      return [clock_port [$iterm getNet]]
    }
  }
  return ""
}

proc excluded {name} {
  foreach pattern $::env(SCAN_EXCLUDE) {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

# SCAN FLOPS
set core_flops {}
set tail_flops {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set name [$inst getName]
  if {[excluded $name]} {
    error "scan: $name matches SCAN_EXCLUDE but is a scan flop"
  }
  set domain [register_domain $inst]
  set box [$inst getBBox]
  set flop [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  if {$domain eq $core_clock} {
    lappend core_flops $flop
  } elseif {$domain eq $tail_clock} {
    lappend tail_flops $flop
  } else {
    error "scan: $name is clocked from '$domain', neither $core_clock nor $tail_clock"
  }
}
set flop_count [expr {[llength $core_flops] + [llength $tail_flops]}]
puts "Scan: $flop_count flops, [llength $core_flops] on $core_clock and [llength $tail_flops] on $tail_clock"

# CROSSING RECEIVERS
# A register whose D input is reached through logic from a register of the other clock
# is a synchronizer's first stage or a crossing's data register. No chain ends on one,
# because in functional mode its output, which can be metastable, would then reach the
# scan_out port unsynchronized.
set receivers {}
set pending {}
foreach flop $tail_flops {
  lappend pending [[[lindex $flop 0] findITerm QN] getNet]
}
set seen {}
while {[llength $pending]} {
  set net [lindex $pending end]
  set pending [lrange $pending 0 end-1]
  if {$net eq "NULL" || [dict exists $seen [$net getId]]} {
    continue
  }
  dict set seen [$net getId] 1
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[$master isSequential] || [$master isBlock]} {
      if {[[$iterm getMTerm] getName] eq "D" && [register_domain $inst] ne $tail_clock} {
        dict set receivers [$inst getName] 1
      }
      continue
    }
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal]} {
        lappend pending [$output getNet]
      }
    }
  }
}
foreach flop $tail_flops {
  set inst [lindex $flop 0]
  set pending [list [[$inst findITerm D] getNet]]
  set seen {}
  while {[llength $pending]} {
    set net [lindex $pending end]
    set pending [lrange $pending 0 end-1]
    if {$net eq "NULL" || [dict exists $seen [$net getId]]} {
      continue
    }
    dict set seen [$net getId] 1
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      continue
    }
    set source [$driver getInst]
    if {[[$source getMaster] isSequential] || [[$source getMaster] isBlock]} {
      if {[register_domain $source] ne $tail_clock} {
        dict set receivers [$inst getName] 1
      }
      continue
    }
    foreach input [$source getITerms] {
      if {[$input isInputSignal]} {
        lappend pending [$input getNet]
      }
    }
  }
}
puts "Scan: [dict size $receivers] crossing receivers, kept off the chain ends"

# CHAIN LENGTHS
# The last chain takes the apb_clk flops as its tail, so it gets that many fewer
# core_clk flops.
set lengths {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  lappend lengths [expr {$flop_count / $chain_count + ($chain < $flop_count % $chain_count)}]
}
set tail_core_count [expr {[lindex $lengths $tail_chain] - [llength $tail_flops]}]
if {$tail_core_count < 1} {
  error "scan: [llength $tail_flops] $tail_clock flops do not fit in chain $tail_chain of [lindex $lengths $tail_chain]"
}

# REGIONS
# The core_clk flops are cut into columns and each column into rows, every region
# holding exactly its chain's share. Regions are numbered from the corner of the
# apb_clk flops, so that the last chain runs beside its tail.
set rows_per_column [expr {$chain_count % 2 ? 1 : 2}]
set columns [expr {$chain_count / $rows_per_column}]
set core_box [$block getCoreArea]
set tail_x 0
set tail_y 0
foreach flop $tail_flops {
  set tail_x [expr {$tail_x + [lindex $flop 1]}]
  set tail_y [expr {$tail_y + [lindex $flop 2]}]
}
set tail_x [expr {$tail_x / max(1, [llength $tail_flops])}]
set tail_y [expr {$tail_y / max(1, [llength $tail_flops])}]
set x_order [expr {2 * $tail_x < [$core_box xMin] + [$core_box xMax] ? "-increasing" : "-decreasing"}]
set y_order [expr {2 * $tail_y < [$core_box yMin] + [$core_box yMax] ? "-increasing" : "-decreasing"}]

set shares {}
for {set region 0} {$region < $chain_count} {incr region} {
  set chain [expr {$tail_chain - $region}]
  lappend shares [expr {$chain == $tail_chain ? $tail_core_count : [lindex $lengths $chain]}]
}
set regions {}
set remaining [lsort -integer -index 1 $x_order $core_flops]
for {set column 0} {$column < $columns} {incr column} {
  set first [expr {$column * $rows_per_column}]
  set last [expr {$first + $rows_per_column - 1}]
  set count [tcl::mathop::+ {*}[lrange $shares $first $last]]
  set column_flops [lsort -integer -index 2 $y_order [lrange $remaining 0 $count-1]]
  set remaining [lrange $remaining $count end]
  foreach share [lrange $shares $first $last] {
    lappend regions [lrange $column_flops 0 $share-1]
    set column_flops [lrange $column_flops $share end]
  }
}

# ORDER
# A region is taken as a serpentine over bands of rows. The band height follows the flop
# density, which keeps the hops short both along a band and across it. Even bands are
# taken going away from the entry and odd bands coming back, so that a chain ends near
# where it starts.
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
proc serpentine {flops entry_x entry_y} {
  global row_height
  set xs [lmap flop $flops {lindex $flop 1}]
  set ys [lmap flop $flops {lindex $flop 2}]
  set x_min [tcl::mathfunc::min {*}$xs]
  set x_max [tcl::mathfunc::max {*}$xs]
  set y_min [tcl::mathfunc::min {*}$ys]
  set y_max [tcl::mathfunc::max {*}$ys]
  set rows [expr {($y_max - $y_min) / $row_height + 1}]
  set area [expr {double($x_max - $x_min + $row_height) * $rows * $row_height}]
  set band_rows [expr {max(1, round(sqrt(2.0 * $area / [llength $flops]) / $row_height))}]
  set band_count [expr {($rows + $band_rows - 1) / $band_rows}]
  incr band_count [expr {$band_count % 2}]
  set from_top [expr {abs($entry_y - $y_max) < abs($entry_y - $y_min)}]

  set bands {}
  foreach flop $flops {
    set band [expr {(([lindex $flop 2] - $y_min) / $row_height) * $band_count / $rows}]
    if {$from_top} {
      set band [expr {$band_count - 1 - $band}]
    }
    dict lappend bands $band $flop
  }
  set sequence {}
  for {set band 0} {$band < $band_count} {incr band 2} {
    lappend sequence $band
  }
  for {set band [expr {$band_count - 1}]} {$band > 0} {incr band -2} {
    lappend sequence $band
  }

  set forward [expr {abs($entry_x - $x_min) <= abs($entry_x - $x_max)}]
  set order {}
  foreach band $sequence {
    if {[dict exists $bands $band]} {
      lappend order {*}[lsort -integer -index 1 [expr {$forward ? "-increasing" : "-decreasing"}] \
        [dict get $bands $band]]
      set forward [expr {!$forward}]
    }
  }
  return $order
}

# The last register that is no crossing receiver is moved to the end.
proc settled_end {order} {
  for {set index [expr {[llength $order] - 1}]} {$index >= 0} {incr index -1} {
    if {![dict exists $::receivers [[lindex $order $index 0] getName]]} {
      return [concat [lreplace $order $index $index] [list [lindex $order $index]]]
    }
  }
  error "scan: every register of a chain end is a crossing receiver"
}

set orders {}
for {set region 0} {$region < $chain_count} {incr region} {
  set chain [expr {$tail_chain - $region}]
  set order [serpentine [lindex $regions $region] {*}[port_center "scan_in\[$chain\]"]]
  if {$chain != $tail_chain} {
    set order [settled_end $order]
  }
  dict set orders $chain $order
}
set boundary [lindex [dict get $orders $tail_chain] end]
set tail_order [settled_end [serpentine $tail_flops [lindex $boundary 1] [lindex $boundary 2]]]

# Estimated scan wire, the sum of Manhattan hops from port to port.
foreach chain [lsort -integer [dict keys $orders]] {
  set points [list [port_center "scan_in\[$chain\]"]]
  set order [dict get $orders $chain]
  if {$chain == $tail_chain} {
    lappend order {*}$tail_order
  }
  foreach flop $order {
    lappend points [lrange $flop 1 2]
  }
  lappend points [port_center "scan_out\[$chain\]"]
  set wire 0
  foreach from [lrange $points 0 end-1] to [lrange $points 1 end] {
    incr wire [expr {abs([lindex $from 0] - [lindex $to 0]) + abs([lindex $from 1] - [lindex $to 1])}]
  }
  dict set wires $chain [microns $wire]
}

# STITCHING
# Every SI leaves its own QN first. The buffers that repair put on those nets for SI
# alone are removed once the chains are connected.
set released {}
foreach flop [concat $core_flops $tail_flops] {
  set si [[lindex $flop 0] findITerm SI]
  if {[$si getNet] ne "NULL"} {
    lappend released [[$si getNet] getName]
  }
  $si disconnect
}

proc output_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {[$iterm getNet] eq "NULL"} {
    $iterm connect [odb::dbNet_create [ord::get_db_block] "[$inst getName]_$pin"]
  }
  return [$iterm getNet]
}

# Make keeps the blanks ahead of a comment on a setting's line.
set buffer_name [string trim $::env(SCAN_PORT_BUFFER)]
set lockup_name [string trim $::env(SCAN_LOCKUP_CELL)]
set buffer_master [$db findMaster $buffer_name]
set lockup_master [$db findMaster $lockup_name]
if {$buffer_master eq "NULL" || $lockup_master eq "NULL"} {
  error "scan: no master $buffer_name or $lockup_name"
}
set added {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  # Input port buffer
  set port [$block findBTerm "scan_in\[$chain\]"]
  if {[$port getNet] eq "NULL"} {
    $port connect [odb::dbNet_create $block "scan_in\[$chain\]"]
  }
  set buffer [odb::dbInst_create $block $buffer_master scan_input_$chain]
  [$buffer findITerm A] connect [$port getNet]
  [$buffer findITerm Y] connect [odb::dbNet_create $block scan_input_net_$chain]
  lappend added [list $buffer {*}[port_center "scan_in\[$chain\]"]]
  set previous [[$buffer findITerm Y] getNet]

  # Flops in order
  foreach flop [dict get $orders $chain] {
    [[lindex $flop 0] findITerm SI] connect $previous
    set previous [output_net [lindex $flop 0] QN]
  }

  # Lockup latch ahead of the apb_clk tail
  # The latch is open while core_clk is low, so it holds the last core_clk flop's
  # data through the high phase, and the first apb_clk flop takes it at the next edge.
  if {$chain == $tail_chain} {
    set boundary_inst [lindex $boundary 0]
    set lockup [odb::dbInst_create $block $lockup_master scan_lockup_$chain]
    [$lockup findITerm D] connect $previous
    [$lockup findITerm CLK] connect [[$boundary_inst findITerm CLK] getNet]
    [$lockup findITerm Q] connect [odb::dbNet_create $block scan_lockup_net_$chain]
    lappend added [list $lockup [lindex $boundary 1] [lindex $boundary 2]]
    set previous [[$lockup findITerm Q] getNet]
    foreach flop $tail_order {
      [[lindex $flop 0] findITerm SI] connect $previous
      set previous [output_net [lindex $flop 0] QN]
    }
  }

  # Output port buffer in place of the tie cell
  set port [$block findBTerm "scan_out\[$chain\]"]
  set old_net [$port getNet]
  if {$old_net ne "NULL"} {
    $port disconnect
    lappend released [$old_net getName]
  }
  set buffer [odb::dbInst_create $block $buffer_master scan_output_$chain]
  [$buffer findITerm A] connect $previous
  set net [odb::dbNet_create $block "scan_out\[$chain\]"]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block scan_output_net_$chain]
  }
  [$buffer findITerm Y] connect $net
  $port connect $net
  lappend added [list $buffer {*}[port_center "scan_out\[$chain\]"]]
}

# Unloaded buffers and tie cells go, back to the first cell that still drives a load.
set removed [remove_unloaded_drivers $released {^(BUF|TIE)}]
puts "Scan: $removed unloaded buffers and tie cells removed"

# PLACEMENT
# Port buffers go to their port and the lockup latch to the last core_clk flop of its
# chain. Repair then buffers the long hops, and legalization finds them their sites.
foreach entry $added {
  lassign $entry inst x y
  set x [expr {min(max($x, [$core_box xMin]), [$core_box xMax] - [[$inst getMaster] getWidth])}]
  set y [expr {min(max($y, [$core_box yMin]), [$core_box yMax] - [[$inst getMaster] getHeight])}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}
estimate_parasitics -placement
repair_design
detailed_placement
mirror_cells $::env(MIRROR_MAX_TERMS)
check_placement -verbose
check_macros
global_connect
check_supplies

# CHAIN CHECK
# Each chain is traced back from its scan_out through the netlist as it now stands,
# counting the inversions, so that the report holds what was built.
set chained {}
set report_lines {}
set chain_lengths {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set net [[$block findBTerm "scan_out\[$chain\]"] getNet]
  set elements {}
  set inversions 0
  set length 0
  while 1 {
    set start ""
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        set start [$bterm getName]
      }
    }
    if {$start ne ""} {
      if {$start ne "scan_in\[$chain\]"} {
        error "scan: chain $chain starts at $start"
      }
      break
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      error "scan: chain $chain is open at net [$net getName]"
    }
    set inst [$driver getInst]
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master]} {
      if {[dict exists $chained $name]} {
        error "scan: $name is twice in the chains"
      }
      if {[[$inst findITerm SI] getNet] eq [[$inst findITerm QN] getNet]} {
        error "scan: $name has SI on its own QN"
      }
      dict set chained $name $chain
      set elements [linsert $elements 0 [list flop [register_domain $inst] $master $name $inversions]]
      incr inversions
      incr length
      set net [[$inst findITerm SI] getNet]
    } elseif {[string match DLL* $master]} {
      set elements [linsert $elements 0 [list lockup [register_domain $inst] $master $name $inversions]]
      set net [[$inst findITerm D] getNet]
    } elseif {[regexp {^(BUF|HB)} $master]} {
      set net [[$inst findITerm A] getNet]
    } elseif {[string match INV* $master]} {
      incr inversions
      set net [[$inst findITerm A] getNet]
    } else {
      error "scan: chain $chain passes through $name ($master)"
    }
    if {$net eq "NULL"} {
      error "scan: chain $chain is open at $name"
    }
  }

  # The clock may change only behind a lockup latch, and only from core_clk to apb_clk.
  set upstream [lindex $elements 0]
  foreach element [lrange $elements 1 end] {
    if {[lindex $element 1] ne [lindex $upstream 1] && ([lindex $upstream 0] ne "lockup"
        || [lindex $upstream 1] ne $core_clock || [lindex $element 1] ne $tail_clock)} {
      error "scan: chain $chain goes from [lindex $upstream 3] to [lindex $element 3] without a lockup latch"
    }
    set upstream $element
  }
  lassign [lindex $elements end] kind domain master last
  if {$domain ne [expr {$chain == $tail_chain ? $tail_clock : $core_clock}]} {
    error "scan: chain $chain ends in the $domain domain"
  }
  if {[dict exists $receivers $last]} {
    error "scan: chain $chain ends on the crossing receiver $last"
  }
  lappend chain_lengths $length
  puts [format "Scan: chain %d, %d flops, %d inversions, about %.0f um of scan wire" \
    $chain $length $inversions [dict get $wires $chain]]
  lappend report_lines [format "chain %d length %d inversions %d wire_um %.0f in scan_in\[%d\] out scan_out\[%d\]" \
    $chain $length $inversions [dict get $wires $chain] $chain $chain]
  # Each element with its position and the inversions from scan_in to its output.
  set position 0
  foreach element $elements {
    lassign $element kind domain master name downstream
    set name [string map {\\ ""} $name]
    set label [expr {$kind eq "flop" ? [incr position] : $kind}]
    lappend report_lines "  $label [expr {$inversions - $downstream}] $domain $master $name"
  }
}

# Every scan flop in exactly one chain, the chains within the balance limit.
set left_out {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]] && ![dict exists $chained [$inst getName]]} {
    lappend left_out [$inst getName]
  }
}
if {[llength $left_out]} {
  error "scan: [llength $left_out] scan flops are in no chain, [lindex $left_out 0] the first"
}
set longest [tcl::mathfunc::max {*}$chain_lengths]
set shortest [tcl::mathfunc::min {*}$chain_lengths]
set spread [expr {100.0 * ($longest - $shortest) / $longest}]
puts [format "Scan: chains of %d to %d flops, %.2f%% apart" $shortest $longest $spread]
if {$spread > $::env(SCAN_BALANCE)} {
  error [format "scan: chains are %.2f%% apart, above the limit of %s%%" $spread $::env(SCAN_BALANCE)]
}

set report [open $::env(REPORTS_DIR)/3_3_scan_chains.txt w]
puts $report [join $report_lines \n]
close $report
save_stage 3_3_stitch

# REPORTS
estimate_parasitics -placement
puts [format "setup WNS at SS: %.1f ps" [worst_slack -max]]
puts [format "setup TNS at SS: %.1f ps" [total_negative_slack -max]]
