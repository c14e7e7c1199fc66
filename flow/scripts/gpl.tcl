source [file join [file dirname [info script]] stage.tcl]

# Placement is timed at SS alone, where setup binds. Hold is repaired at both corners
# once the clock tree is built.
open_stage 3_1_scan ss
set block [ord::get_db_block]
check_constraints
check_macros

# BUFFERS AND TIES
# Synthesis buffers go, so that the placer's repair buffers by distance. Each tie load
# gets its own tie cell, and every port its own buffer.
remove_buffers
foreach tie [list $::env(TIE_LOW_PIN) $::env(TIE_HIGH_PIN)] {
  repair_tie_fanout -separation 1 $tie
}
buffer_ports -inputs -outputs

# PASS-THROUGH
# Each bit's net between the two stages crosses the bank row on M6. The placer and the
# repair keep off it, its inverter is sized up, and repeaters.tcl puts two repeaters on
# it in the bays between bank pairs, because the channels belong to the crossbar. After
# global placement the inverter is put beside the west stage's flop, and the short net
# between them is freed again for scan stitching.
set db [ord::get_db]
set pass_drivers {}
set pass_heights {}
foreach inst [$block getInsts] {
  if {![string match {pass/pass_out*} [$inst getName]]} {
    continue
  }
  set net [[$inst findITerm D] getNet]
  set driver [[$net getFirstOutput] getInst]
  set driver_master [[$driver getMaster] getName]
  if {![regsub {^INVx\d+_} $driver_master INVx4_ strong]} {
    error "place: [$inst getName]/D is driven by $driver_master, not an inverter"
  }
  $driver swapMaster [$db findMaster $strong]
  $net setDoNotTouch 1
  [[$driver findITerm A] getNet] setDoNotTouch 1
  lappend pass_drivers $driver
  regexp {\[(\d+)} [$inst getName] -> bit
  set pin_box [[lindex [[$block findBTerm "pass_out\[$bit\]"] getBPins] 0] getBBox]
  dict set pass_heights [$driver getName] [$pin_box yMin]
}
set pass_ports [llength [lsearch -all [lmap bterm [$block getBTerms] {$bterm getName}] {pass_out*}]]
if {[llength $pass_drivers] != $pass_ports} {
  error "place: found [llength $pass_drivers] pass-through nets for $pass_ports pass_out ports"
}
source [file join [file dirname [info script]] repeaters.tcl]

# GLOBAL PLACEMENT
global_placement -timing_driven -density $::env(PLACE_DENSITY) -pad_left 1 -pad_right 1

# WEST STAGE
# Each west flop goes to the east side of the west column at its pin's height, with its
# inverter, so that the first segment to the repeater bay is no longer than the others.
# Placed freely, the flops kept near the west edge, up to 119 um from the bay.
set bank_x [[[lindex [find_macros $::env(BANK_MACRO) 8] 0] getBBox] xMin]
set west_x [expr {$bank_x - [dbu [expr {$::env(MACRO_HALO) + $::env(WEST_STAGE_INSET)}]]}]
foreach driver $pass_drivers {
  set input_net [[$driver findITerm A] getNet]
  set flop [[$input_net getFirstOutput] getInst]
  $flop setLocation $west_x [dict get $pass_heights [$driver getName]]
  $driver setLocation $west_x [dict get $pass_heights [$driver getName]]
  $input_net setDoNotTouch 0
}

# EAST STAGE
# Each east flop goes to the east edge at its pin's height, with the cells between it and
# the pin. The placer left about a fifth of them toward the middle of the die, up to
# 180 um from the second repeater.
set east_x [dbu [expr {[microns [[$block getDieArea] xMax]] - $::env(EAST_STAGE_INSET)}]]
foreach inst [$block getInsts] {
  if {![string match {pass/pass_out*} [$inst getName]]} {
    continue
  }
  set cells [list $inst]
  set net [[$inst findITerm QN] getNet]
  while {![llength [$net getBTerms]]} {
    set next {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [$iterm getInst] ne $inst && [[$iterm getMTerm] getName] ne "SI"} {
        lappend next $iterm
      }
    }
    if {[llength $next] != 1} {
      error "place: [$inst getName] reaches its port through [llength $next] loads on [$net getName]"
    }
    set cell [[lindex $next 0] getInst]
    lappend cells $cell
    foreach term [$cell getITerms] {
      if {[$term isOutputSignal]} {
        set net [$term getNet]
      }
    }
  }
  set pin_box [[lindex [[lindex [$net getBTerms] 0] getBPins] 0] getBBox]
  foreach cell $cells {
    $cell setLocation $east_x [$pin_box yMin]
  }
}

# LEGALIZATION
# The placement is legalized here already, so that CI can judge halos and taps on it.
detailed_placement
check_placement -verbose
check_macros
global_connect
check_supplies
save_stage 3_2_global
