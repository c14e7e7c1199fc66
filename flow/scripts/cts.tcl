source [file join [file dirname [info script]] stage.tcl]

open_stage 3_3_stitch {ss ff}
set block [ord::get_db_block]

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

# PORT REGISTERS AND SCAN ORDER
source [file join [file dirname [info script]] port_clocks.tcl]
source [file join [file dirname [info script]] scan_order.tcl]
estimate_parasitics -placement
repair_design
save_stage 4_0_tree
