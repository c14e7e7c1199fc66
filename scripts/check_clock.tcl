source [file join [file dirname [info script]] .. flow scripts stage.tcl]

foreach variable {CHECK_ODB CHECK_LIMITS} {
  if {![info exists ::env($variable)]} {
    puts "usage: CHECK_ODB=DATABASE.odb CHECK_LIMITS=clock_limits.mk openroad -exit scripts/check_clock.tcl"
    exit 2
  }
}
set failures 0

proc result {name passed detail} {
  puts "[expr {$passed ? "PASS" : "FAIL"}] $name: $detail"
  if {!$passed} {
    incr ::failures
  }
}

proc examples {names} {
  return [expr {[llength $names] ? ": [join [lrange $names 0 2] {, }]" : ""}]
}

proc finish {} {
  if {$::failures} {
    puts "CHECK CLOCK FAILED: $::failures checks"
    exit 1
  }
  puts "CHECK CLOCK PASSED"
  exit 0
}

foreach variable {CHECK_ODB CHECK_LIMITS} {
  if {![file readable $::env($variable)]} {
    result "input" 0 "$::env($variable) is missing"
  }
}
if {$failures} {
  finish
}

# LIMITS
set file [open $::env(CHECK_LIMITS)]
set limits {}
foreach line [split [read $file] \n] {
  if {[regexp {^\s*(?:export\s+)?([A-Z0-9_]+)\s*[:?]?=\s*(.*?)\s*(?:#.*)?$} $line -> key value]} {
    dict set limits $key $value
  }
}
close $file
foreach key {CLOCK_SPREAD_SS CLOCK_INSERTION_SS} {
  if {![dict exists $limits $key] || ![string is double -strict [dict get $limits $key]]} {
    result "limits" 0 "$key is missing from $::env(CHECK_LIMITS) or not a number"
    finish
  }
}
set spread_limit [dict get $limits CLOCK_SPREAD_SS]
set insertion_limit [dict get $limits CLOCK_INSERTION_SS]

# One corner alone is judged when CHECK_CORNER names it, with its own limits, and then
# with the extracted parasitics of CHECK_SPEF where given.
set corner [expr {[info exists ::env(CHECK_CORNER)] ? $::env(CHECK_CORNER) : ""}]
set spef [expr {[info exists ::env(CHECK_SPEF)] ? $::env(CHECK_SPEF) : ""}]
if {$corner ni {"" ss ff}} {
  result "corner" 0 "CHECK_CORNER is $corner, not ss or ff"
  finish
}
if {$corner ne ""} {
  set label [string toupper $corner]
  foreach key [list CLOCK_SPREAD_$label CLOCK_INSERTION_$label] {
    if {![dict exists $limits $key] || ![string is double -strict [dict get $limits $key]]} {
      result "limits" 0 "$key is missing from $::env(CHECK_LIMITS) or not a number"
      finish
    }
  }
  set spread_limit [dict get $limits CLOCK_SPREAD_$label]
  set insertion_limit [dict get $limits CLOCK_INSERTION_$label]
}
if {$spef ne "" && ![file readable $spef]} {
  result "input" 0 "$spef is missing"
  finish
}

# DESIGN
if {$corner eq "ff"} {
  define_corners ff
  foreach file $::env(FAST_LIB_FILES) {
    read_liberty -corner ff $file
  }
} elseif {$corner eq "ss"} {
  read_libraries {ss}
} else {
  read_libraries {ss ff}
}
read_db $::env(CHECK_ODB)
set block [ord::get_db_block]

# TREE
# After the tree every clock pin of a register or macro hangs on a tree buffer. On a
# database without one they sit on the clock port or on a clock gate's output, and the
# arrivals are not measured.
set sources [dict create buffer 0 port 0 other 0]
set loose {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isSequential] && ![$master isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {![$iterm isClocked]} {
      continue
    }
    set net [$iterm getNet]
    set driver [expr {$net eq "NULL" ? "NULL" : [$net getFirstOutput]}]
    if {$driver ne "NULL" && [regexp {^(BUF|INV)} [[[$driver getInst] getMaster] getName]]} {
      dict incr sources buffer
    } elseif {$driver eq "NULL" && $net ne "NULL" && [llength [$net getBTerms]]} {
      dict incr sources port
      lappend loose [$inst getName]
    } else {
      dict incr sources other
      lappend loose [$inst getName]
    }
  }
}
result "clock tree" [expr {![llength $loose]}] [format \
  "%d clock pins on tree buffers, %d on a clock port, %d on a gate or undriven%s" \
  [dict get $sources buffer] [dict get $sources port] [dict get $sources other] [examples $loose]]
if {$failures} {
  finish
}

# TIMING
# The same set-up as the stages after the tree: propagated clocks and placement parasitics
# with the clock wires on the trunk layer.
set ::clock_tree_built 1
read_constraints
if {$spef ne ""} {
  read_spef -corner [expr {$corner eq "" ? "ss" : $corner}] $spef
  if {$corner eq ""} {
    read_spef -corner ff $spef
  }
  puts "NOTE parasitics: extracted, from $spef"
} else {
  source $::env(RC_FILE)
  set_wire_rc -clock -layer $::env(CTS_WIRE_LAYER)
  estimate_parasitics -placement
  puts "NOTE parasitics: estimated from placement"
}

# ARRIVAL
# The tree's own delay is measured, so the SDC's derates are taken off again: they are the
# timing checks' margin for variation and would add 5% to every arrival. The timer then
# gives each pin its latest arrival over both corners, which is the one at SS, and its
# earliest, which is the one at FF. Macro clock pins are reported apart, as they are no
# registers of the tree.
unset_timing_derate
set macro_masters {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    dict set macro_masters [[$inst getMaster] getName] 1
  }
}

proc statistics {values} {
  set sum 0.0
  foreach value $values {
    set sum [expr {$sum + $value}]
  }
  set low [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  return [list $low [expr {$sum / [llength $values]}] $high [expr {$high - $low}]]
}

foreach clock {core_clk apb_clk} {
  if {![get_property [get_clocks $clock] is_propagated]} {
    result "$clock propagated" 0 "the clock is ideal"
    continue
  }
  set slow_arrivals {}
  set fast_arrivals {}
  set macro_arrivals {}
  set unclocked 0
  foreach pin [all_registers -clock_pins -clock $clock] {
    set slow [get_property $pin arrival_max_rise]
    set fast [get_property $pin arrival_min_rise]
    if {![string is double -strict $slow] || ![string is double -strict $fast] || abs($slow) > 1e6} {
      incr unclocked
      continue
    }
    if {[dict exists $macro_masters [get_property [$pin instance] ref_name]]} {
      lappend macro_arrivals $slow
      continue
    }
    lappend slow_arrivals $slow
    lappend fast_arrivals $fast
  }
  if {![llength $slow_arrivals] || $unclocked} {
    result "$clock arrival" 0 "[llength $slow_arrivals] registers with an arrival, $unclocked without"
    continue
  }

  if {$corner ne ""} {
    lassign [statistics $slow_arrivals] low mean high spread
    puts [format "NOTE %s at %s: %d registers, arrival min %.1f mean %.1f max %.1f ps, spread %.1f ps" \
      $clock $label [llength $slow_arrivals] $low $mean $high $spread]
    result "$clock insertion at $label" [expr {$high <= $insertion_limit}] \
      [format "latest register arrival %.1f ps, limit %s ps" $high $insertion_limit]
    result "$clock spread at $label" [expr {$spread <= $spread_limit}] \
      [format "%.1f ps from %.1f to %.1f ps, limit %s ps" $spread $low $high $spread_limit]
    continue
  }

  lassign [statistics $slow_arrivals] low mean high spread
  puts [format "NOTE %s at SS: %d registers, arrival min %.1f mean %.1f max %.1f ps, spread %.1f ps" \
    $clock [llength $slow_arrivals] $low $mean $high $spread]
  result "$clock insertion at SS" [expr {$high <= $insertion_limit}] \
    [format "latest register arrival %.1f ps, limit %s ps" $high $insertion_limit]
  result "$clock spread at SS" [expr {$spread <= $spread_limit}] \
    [format "%.1f ps from %.1f to %.1f ps, limit %s ps" $spread $low $high $spread_limit]

  lassign [statistics $fast_arrivals] low mean high spread
  puts [format "NOTE %s at FF: %d registers, arrival min %.1f mean %.1f max %.1f ps, spread %.1f ps" \
    $clock [llength $fast_arrivals] $low $mean $high $spread]
  if {[llength $macro_arrivals]} {
    lassign [statistics $macro_arrivals] low mean high spread
    puts [format "NOTE %s at SS: %d macro clock pins, arrival %.1f to %.1f ps" \
      $clock [llength $macro_arrivals] $low $high]
  }
}

finish
