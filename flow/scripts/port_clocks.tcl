# PORT REGISTERS
# The input delays count from the mean register arrival with a min of 0, so a register
# that captures an input port at the mean still needs the derates of both clock paths,
# the hold uncertainty and its hold time (about 38 ps at FF) as data delay: r12's tree put
# 5,245 hold buffers on such D pins. The port registers of each leaf move to a branch
# buffer higher up the tree, CTS_PORT_LEAD ps ahead of the mean at SS where the levels
# allow and never more than CTS_PORT_FLOOR ps, which keeps them inside the port skew
# limit of 5% of the period.
set port_block [ord::get_db_block]
set port_lead [expr {double($::env(CTS_PORT_LEAD))}]
set port_floor [expr {double($::env(CTS_PORT_FLOOR))}]
set port_buffer [string trim $::env(CTS_BUFFER)]

proc port_interface {name} {
  foreach entry $::env(CTS_PORT_INTERFACES) {
    lassign [split $entry :] label pattern
    if {[string match $pattern $name]} {
      return $label
    }
  }
  return ""
}

# REGISTERS THAT CAPTURE AN INPUT PORT
# Forward from each listed input through combinational cells to the D pins of flops.
proc port_registers {} {
  set found [dict create]
  foreach bterm [[ord::get_db_block] getBTerms] {
    set interface [port_interface [$bterm getName]]
    if {[$bterm getIoType] ne "INPUT" || $interface eq ""} {
      continue
    }
    set pending [list [$bterm getNet]]
    set seen [dict create]
    while {[llength $pending]} {
      set net [lindex $pending end]
      set pending [lrange $pending 0 end-1]
      if {$net eq "NULL" || [dict exists $seen $net]} {
        continue
      }
      dict set seen $net 1
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[$master isBlock] || [string match ICG* [$master getName]] || [string match DLL* [$master getName]]} {
          continue
        }
        if {[$master isSequential]} {
          if {[[$iterm getMTerm] getName] eq "D" && ![dict exists $found $inst]} {
            dict set found $inst $interface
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
  }
  return $found
}

# Tree nets above a net, through buffers only, so that no register leaves its clock gate.
proc tree_ancestors {net} {
  set nets {}
  while 1 {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || [llength [$net getBTerms]]} {
      break
    }
    set inst [$driver getInst]
    if {![regexp {^BUF} [[$inst getMaster] getName]]} {
      break
    }
    set net [[$inst findITerm A] getNet]
    if {$net eq "NULL"} {
      break
    }
    lappend nets [list $net $inst]
  }
  return $nets
}

# Arrival of a rising clock at a pin, midway between early and late, in ps.
proc rise_arrival {inst pin corner} {
  set sta_pin [sta::find_pin "[$inst getName]/$pin"]
  set times [::clock_arrival::at_vertex [lindex [$sta_pin vertices] 0] rise 1]
  dict for {clock corners} $times {
    if {[dict exists $corners $corner]} {
      return [expr {[dict get $corners $corner] * 1e12}]
    }
  }
  error "cts: no clock arrival at [$inst getName]/$pin"
}

# Register arrivals against the mean of core_clk at each corner, in ps.
proc port_offsets {registers} {
  lassign [::clock_arrival::measure core_clk] name pins means
  set offsets [dict create]
  foreach inst $registers {
    set pin [sta::find_pin "[$inst getName]/CLK"]
    if {![dict exists $pins $pin]} {
      error "cts: no core_clk arrival at [$inst getName]/CLK"
    }
    foreach corner {ss ff} {
      dict set offsets $inst $corner \
        [expr {([dict get $pins $pin $corner] - [dict get $means $corner]) * 1e12}]
    }
  }
  return $offsets
}

proc port_report {title registers offsets} {
  lassign [::clock_arrival::measure core_clk] name pins means
  set latest [tcl::mathfunc::max {*}[lmap {pin corners} $pins {dict get $corners ss}]]
  set earliest [tcl::mathfunc::min {*}[lmap {pin corners} $pins {dict get $corners ss}]]
  set lines [list $title [format "  all core_clk registers at SS: %.1f to %+.1f ps around the mean" \
    [expr {($earliest - [dict get $means ss]) * 1e12}] [expr {($latest - [dict get $means ss]) * 1e12}]]]
  set groups [dict create]
  dict for {inst interface} $registers {
    dict lappend groups $interface $inst
  }
  foreach interface [lsort [dict keys $groups]] {
    set line [format "  %-6s %5d registers" $interface [llength [dict get $groups $interface]]]
    foreach corner {ss ff} {
      set values [lsort -real [lmap inst [dict get $groups $interface] {dict get $offsets $inst $corner}]]
      append line [format ",  %s %6.1f / %6.1f / %6.1f" [string toupper $corner] \
        [lindex $values 0] [lindex $values [expr {[llength $values] / 2}]] [lindex $values end]]
    }
    lappend lines $line
  }
  return $lines
}

set port_registers [port_registers]
estimate_parasitics -placement
set port_offsets_before [port_offsets [dict keys $port_registers]]
set port_lines [port_report "Port registers against the mean core_clk arrival, ps (least / median / most), before" \
  $port_registers $port_offsets_before]

proc attach {inst net} {
  set input [$inst findITerm A]
  $input disconnect
  $input connect $net
}

proc group_centre {members} {
  set sum_x 0
  set sum_y 0
  foreach inst $members {
    lassign [$inst getLocation] x y
    incr sum_x $x
    incr sum_y $y
  }
  return [list [expr {$sum_x / [llength $members]}] [expr {$sum_y / [llength $members]}]]
}

# GROUPS BY LEAF
set port_groups [dict create]
dict for {inst interface} $port_registers {
  set leaf [[$inst findITerm CLK] getNet]
  set driver [$leaf getFirstOutput]
  if {$driver eq "NULL" || ![regexp {^BUF} [[[$driver getInst] getMaster] getName]]} {
    error "cts: port register [$inst getName] is not on a leaf buffer"
  }
  dict lappend port_groups $leaf $inst
}

# LEVEL
# A group joins the net of an ancestor through a branch buffer and a leaf buffer of its
# own, so it saves the stages between that net and its leaf less one. In a first trial
# each group hung its own leaf buffer on the ancestor's net: up to 18 joined one net of
# the fourth level, 130 um from its driver, and the command registers arrived later than
# before. The branch buffer keeps one new load on the ancestor's net.
set port_joins [dict create]
dict for {leaf members} $port_groups {
  set ancestors [tree_ancestors $leaf]
  if {[llength $ancestors] < 3} {
    continue
  }
  set values [lmap inst $members {dict get $port_offsets_before $inst ss}]
  set latest [tcl::mathfunc::max {*}$values]
  set earliest [tcl::mathfunc::min {*}$values]
  set start [rise_arrival [lindex $ancestors 0 1] A ss]
  set stage [expr {$start - [rise_arrival [lindex $ancestors 1 1] A ss]}]
  set level 0
  for {set index 2} {$index < [llength $ancestors]} {incr index} {
    set gain [expr {$start - [rise_arrival [lindex $ancestors $index 1] A ss] - $stage}]
    if {$earliest - $gain < -$port_floor} {
      break
    }
    set level $index
    if {$latest - $gain <= -$port_lead} {
      break
    }
  }
  if {$level} {
    dict lappend port_joins [lindex $ancestors $level 0] [list $leaf $members $ancestors $level $latest]
  }
}

# BRANCHES
# The groups that join one net are taken in the order of their latest arrival and cut
# into runs of at most CTS_PORT_FANOUT, so that a run can rise or fall as one. Each run
# gets a branch buffer at its centre. A group that is the whole load of its leaf keeps
# its leaf buffer; any other group gets a new one at the centre of its registers.
set port_master [[ord::get_db] findMaster $port_buffer]
set port_branches {}
set port_index 0
set leaf_index 0
dict for {join entries} $port_joins {
  set sorted [lsort -real -index 4 $entries]
  set fanout $::env(CTS_PORT_FANOUT)
  set runs [expr {([llength $sorted] + $fanout - 1) / $fanout}]
  set size [expr {([llength $sorted] + $runs - 1) / $runs}]
  for {set first 0} {$first < [llength $sorted]} {incr first $size} {
    set run [lrange $sorted $first [expr {$first + $size - 1}]]
    set branch [odb::dbInst_create $port_block $port_master clkbuf_port_branch_$port_index]
    set branch_net [odb::dbNet_create $port_block clknet_port_branch_$port_index]
    $branch_net setSigType CLOCK
    [$branch findITerm Y] connect $branch_net
    [$branch findITerm A] connect $join
    incr port_index
    set centres {}
    set groups {}
    foreach entry $run {
      lassign $entry leaf members ancestors level latest
      set leaf_buffer [[$leaf getFirstOutput] getInst]
      set sinks 0
      foreach iterm [$leaf getITerms] {
        incr sinks [$iterm isInputSignal]
      }
      if {$sinks == [llength $members]} {
        set buffer $leaf_buffer
      } else {
        set buffer [odb::dbInst_create $port_block $port_master clkbuf_port_leaf_$leaf_index]
        set net [odb::dbNet_create $port_block clknet_port_leaf_$leaf_index]
        $net setSigType CLOCK
        [$buffer findITerm Y] connect $net
        foreach inst $members {
          set clock [$inst findITerm CLK]
          $clock disconnect
          $clock connect $net
        }
        $buffer setLocation {*}[group_centre $members]
        $buffer setPlacementStatus PLACED
        incr leaf_index
      }
      attach $buffer $branch_net
      lappend centres [group_centre $members]
      lappend groups [list $buffer $leaf $members $ancestors $latest]
    }
    set x [expr {[tcl::mathop::+ {*}[lmap point $centres {lindex $point 0}]] / [llength $centres]}]
    set y [expr {[tcl::mathop::+ {*}[lmap point $centres {lindex $point 1}]] / [llength $centres]}]
    $branch setLocation $x $y
    $branch setPlacementStatus PLACED
    lappend port_branches [list $branch $groups [lindex $run 0 2] [lindex $run 0 3]]
  }
}
puts "Port registers: [dict size $port_registers] in [dict size $port_groups] leaf groups,\
  [tcl::mathop::+ 0 {*}[lmap branch $port_branches {llength [lindex $branch 1]}]] groups on\
  [llength $port_branches] branch buffers, $leaf_index new leaf buffers"

proc branch_registers {branch} {
  set registers {}
  foreach group [lindex $branch 1] {
    lappend registers {*}[lindex $group 2]
  }
  return $registers
}

# CORRECTION
# The level was chosen from the arrivals before the move. A branch whose registers came
# out later than the lead rises one more level, and one past the floor goes back one, as
# long as each step keeps it inside the floor.
for {set round 0} {$round < 3} {incr round} {
  estimate_parasitics -placement
  set offsets [port_offsets [dict keys $port_registers]]
  set changed 0
  set next_branches {}
  foreach branch $port_branches {
    lassign $branch buffer groups ancestors level
    set values [lmap inst [branch_registers $branch] {dict get $offsets $inst ss}]
    set latest [tcl::mathfunc::max {*}$values]
    set earliest [tcl::mathfunc::min {*}$values]
    set step 0
    if {$earliest < -$port_floor && $level > 2} {
      set step -1
    } elseif {$latest > -$port_lead && $level + 1 < [llength $ancestors]} {
      set gain [expr {[rise_arrival [lindex $ancestors $level 1] A ss] \
        - [rise_arrival [lindex $ancestors $level+1 1] A ss]}]
      if {$earliest - $gain >= -$port_floor} {
        set step 1
      }
    }
    if {$step} {
      incr level $step
      attach $buffer [lindex $ancestors $level 0]
      incr changed
    }
    lappend next_branches [list $buffer $groups $ancestors $level]
  }
  set port_branches $next_branches
  puts "Port registers: round $round, $changed branches moved by one level"
  if {!$changed} {
    break
  }
}

# STRONGER BUFFERS
# A level is 20 to 35 ps at SS, so many branches stop short of the lead with the next
# level past the floor. Their branch and new leaf buffers take CTS_PORT_STRONG_BUFFER,
# which gains a few ps within the level.
estimate_parasitics -placement
set offsets [port_offsets [dict keys $port_registers]]
set strong [string trim $::env(CTS_PORT_STRONG_BUFFER)]
if {[[ord::get_db] findMaster $strong] eq "NULL"} {
  error "cts: no cell '$strong' for the port branches"
}
set upsized 0
foreach branch $port_branches {
  lassign $branch buffer groups
  if {[tcl::mathfunc::max {*}[lmap inst [branch_registers $branch] {dict get $offsets $inst ss}]] <= -$port_lead} {
    continue
  }
  set buffers [list $buffer]
  foreach group $groups {
    lassign $group leaf_buffer leaf
    if {[[$leaf_buffer findITerm Y] getNet] ne $leaf} {
      lappend buffers $leaf_buffer
    }
  }
  foreach inst $buffers {
    $inst swapMaster [[ord::get_db] findMaster $strong]
    incr upsized
  }
}
puts "Port registers: $upsized branch and leaf buffers of late branches took $strong"

# Each branch buffer loads the tree net that it joins, and every register below that net
# arrives later. In a trial with BUFx12 drivers, a fourth-level net with nine loads held
# the latest registers of the die, and the register spread at SS rose from 74.5 to
# 95.2 ps. The drivers of the joined nets take the stronger cell too.
set joined {}
foreach branch $port_branches {
  set driver [[[[lindex $branch 0] findITerm A] getNet] getFirstOutput]
  if {$driver ne "NULL" && [[[$driver getInst] getMaster] getName] ne $strong
      && [regexp {^BUF} [[[$driver getInst] getMaster] getName]]} {
    [$driver getInst] swapMaster [[ord::get_db] findMaster $strong]
    lappend joined [[$driver getInst] getName]
  }
}
puts "Port registers: [llength $joined] drivers of joined tree nets took $strong"

# REVERT
# A branch whose registers are not earlier than before, or still past the floor, goes
# back to the leaves.
estimate_parasitics -placement
set offsets [port_offsets [dict keys $port_registers]]
set kept {}
set reverted 0
foreach branch $port_branches {
  lassign $branch buffer groups ancestors level
  set values [lmap inst [branch_registers $branch] {dict get $offsets $inst ss}]
  set before [tcl::mathfunc::max {*}[lmap group $groups {lindex $group 4}]]
  if {[tcl::mathfunc::max {*}$values] < $before && [tcl::mathfunc::min {*}$values] >= -$port_floor} {
    lappend kept $branch
    continue
  }
  incr reverted
  foreach group $groups {
    lassign $group leaf_buffer leaf members ancestors
    if {[[$leaf_buffer findITerm Y] getNet] eq $leaf} {
      attach $leaf_buffer [lindex $ancestors 0 0]
    } else {
      set net [[$leaf_buffer findITerm Y] getNet]
      foreach inst $members {
        set clock [$inst findITerm CLK]
        $clock disconnect
        $clock connect $leaf
      }
      odb::dbInst_destroy $leaf_buffer
      odb::dbNet_destroy $net
    }
  }
  set net [[$buffer findITerm Y] getNet]
  odb::dbInst_destroy $buffer
  odb::dbNet_destroy $net
}
set port_branches $kept
puts "Port registers: $reverted branches no earlier than before went back to the leaves"

# Tree buffers left without a load by a leaf buffer that moved up.
set unloaded 1
while {$unloaded} {
  set unloaded 0
  foreach inst [$port_block getInsts] {
    if {![string match clkbuf_* [$inst getName]]} {
      continue
    }
    set net [[$inst findITerm Y] getNet]
    if {$net eq "NULL" || [llength [$net getITerms]] == 1} {
      odb::dbInst_destroy $inst
      if {$net ne "NULL"} {
        odb::dbNet_destroy $net
      }
      incr unloaded
    }
  }
  if {$unloaded} {
    puts "Port registers: $unloaded tree buffers left without a load removed"
  }
}

estimate_parasitics -placement
set port_offsets_after [port_offsets [dict keys $port_registers]]
lappend port_lines {*}[port_report "after the move" $port_registers $port_offsets_after]
set levels [dict create]
foreach branch $port_branches {
  dict incr levels [lindex $branch 3]
}
lappend port_lines "branch buffers by the ancestor level whose net they join: [lsort -stride 2 -integer $levels]"
puts [join $port_lines \n]
set report [open $::env(REPORTS_DIR)/4_1_port_clocks.txt w]
puts $report [join $port_lines \n]
close $report
