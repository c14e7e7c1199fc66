# Sourced by the global placement stage, after the pass-through inverters are sized
# and before any other cell is placed.

set block [ord::get_db_block]
set db [ord::get_db]
set halo [dbu $::env(MACRO_HALO)]
set repeater_master [$db findMaster $::env(REPEATER_CELL)]
if {$repeater_master eq "NULL"} {
  error "repeaters: no master $::env(REPEATER_CELL)"
}
set repeater_width [$repeater_master getWidth]
set fill_master [$db findMaster FILLER_ASAP7_75t_L]
set power [$block findNet VDD]
set ground [$block findNet VSS]
set narrow_fill_master [$db findMaster FILLERxp5_ASAP7_75t_L]

# BAYS
# A bay is a gap between two neighbouring banks wider than both halos, over the height
# of the bank row and its halos.
set banks [find_macros $::env(BANK_MACRO) 8]
set bays {}
for {set index 0} {$index < 7} {incr index} {
  set west [[lindex $banks $index] getBBox]
  set east [[lindex $banks [expr {$index + 1}]] getBBox]
  set x0 [expr {[$west xMax] + $halo}]
  set x1 [expr {[$east xMin] - $halo}]
  if {$x1 - $x0 >= 2 * $repeater_width && $index % 2 == 1} {
    lappend bays [list $x0 [expr {[$west yMin] - $halo}] $x1 [expr {[$west yMax] + $halo}]]
  }
}
if {[llength $bays] != [llength $::env(REPEATER_PAIRS)]} {
  error "repeaters: found [llength $bays] bays between the bank pairs, expected [llength $::env(REPEATER_PAIRS)]"
}

# FREE SITES
# Each row piece inside a bay, from south to north, with the stretch that its end caps
# leave free.
proc bay_rows {bay} {
  lassign $bay x0 y0 x1 y1
  set caps {}
  foreach inst [[ord::get_db_block] getInsts] {
    set box [$inst getBBox]
    if {[$inst isPlaced] && [$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1} {
      dict lappend caps [$box yMin] [list [$box xMin] [$box xMax]]
    }
  }
  set rows {}
  foreach row [[ord::get_db_block] getRows] {
    set box [$row getBBox]
    if {[$box xMin] < $x0 || [$box xMax] > $x1 || [$box yMax] <= $y0 || [$box yMin] >= $y1} {
      continue
    }
    set start [$box xMin]
    set end [$box xMax]
    if {[dict exists $caps [$box yMin]]} {
      foreach cap [dict get $caps [$box yMin]] {
        lassign $cap cap_x0 cap_x1
        if {$cap_x0 <= $start} {
          set start [expr {max($start, $cap_x1)}]
        } else {
          set end [expr {min($end, $cap_x0)}]
        }
      }
    }
    lappend rows [list [$box yMin] $row $start $end]
  }
  return [lsort -integer -index 0 $rows]
}

# NETS
# Each east flop's D net, from the inverter beside the west flop, in bit order, with the
# height of its pins.
set pass_nets {}
foreach inst [$block getInsts] {
  if {![regexp {^pass/pass_out\\?\[(\d+)\\?\]} [$inst getName] -> bit]} {
    continue
  }
  set port [$block findBTerm "pass_out\[$bit\]"]
  set pin_box [[lindex [$port getBPins] 0] getBBox]
  lappend pass_nets [list $bit [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}] [$inst findITerm D]]
}
set pass_nets [lsort -integer -index 0 $pass_nets]
if {[llength $pass_nets] != 560} {
  error "repeaters: found [llength $pass_nets] east pass-through flops, expected 560"
}

# INSERTION
# The repeaters of a bay are placed in bit order, each in the first row piece at or
# above its pins' height that has room, so that the nets stay nearly straight. They
# are fixed.
set stage 0
foreach bay $bays {
  set rows [bay_rows $bay]
  set next_x [lmap entry $rows {lindex $entry 2}]
  set row_index 0
  foreach entry $pass_nets {
    lassign $entry bit height sink
    while {$row_index < [llength $rows] - 1 && [lindex $rows [expr {$row_index + 1}] 0] <= $height} {
      incr row_index
    }
    set slot $row_index
    while {$slot < [llength $rows]} {
      set row [lindex $rows $slot 1]
      set x [lindex $next_x $slot]
      if {$x + $repeater_width <= [lindex $rows $slot 3]} {
        break
      }
      incr slot
    }
    if {$slot == [llength $rows]} {
      error "repeaters: bay $stage is full at pass_out\[$bit\]"
    }

    set input_net [$sink getNet]
    $input_net setDoNotTouch 0
    set repeater [odb::dbInst_create $block $repeater_master "pass/repeater_${stage}_$bit"]
    set output_net [odb::dbNet_create $block "pass/repeated_${stage}_$bit"]
    $sink disconnect
    [$repeater findITerm A] connect $input_net
    [$repeater findITerm Y] connect $output_net
    $sink connect $output_net
    $repeater setOrient [$row getOrient]
    $repeater setLocation $x [[$row getBBox] yMin]
    $repeater setPlacementStatus FIRM
    [$repeater findITerm VDD] connect $power
    [$repeater findITerm VSS] connect $ground
    $repeater setDoNotTouch 1
    $input_net setDoNotTouch 1
    $output_net setDoNotTouch 1
    lset next_x $slot [expr {$x + $repeater_width}]
  }

  # Fixed fill takes the rest of the bay, which keeps every later cell out of it. A
  # placement blockage would take the bay's rows from the legalizer, which then counts
  # the repeaters and end caps as placed outside any row.
  set fill_count 0
  foreach entry $rows x $next_x {
    set row [lindex $entry 1]
    set end [lindex $entry 3]
    while {$x < $end} {
      set master $fill_master
      if {$x + [$master getWidth] > $end} {
        set master $narrow_fill_master
      }
      set fill [odb::dbInst_create $block $master "pass/bay_fill_${stage}_$fill_count"]
      $fill setOrient [$row getOrient]
      $fill setLocation $x [[$row getBBox] yMin]
      $fill setPlacementStatus FIRM
      set x [expr {$x + [$master getWidth]}]
      incr fill_count
    }
  }
  lassign $bay x0 y0 x1 y1
  puts [format "Repeaters: %d in bay %d from %.3f to %.3f um, %d row pieces, %d fill cells" \
    [llength $pass_nets] $stage [microns $x0] [microns $x1] [llength $rows] $fill_count]
  incr stage
}
