set_thread_count $::env(NUM_CORES)
suppress_message STA 1212

# The FF view of some RVT cells splits arcs that the SS view keeps whole.
suppress_message STA 1111

proc read_libraries {{corners {ss ff}}} {
  define_corners {*}$corners
  foreach file $::env(SLOW_LIB_FILES) {
    read_liberty -corner ss $file
  }
  if {"ff" in $corners} {
    foreach file $::env(FAST_LIB_FILES) {
      read_liberty -corner ff $file
    }
  }
}

proc read_lefs {} {
  read_lef $::env(TECH_LEF)
  foreach file [concat $::env(CELL_LEFS) $::env(ADDITIONAL_LEFS)] {
    read_lef $file
  }
}

# The SDC is read with every object query made strict, so that a name or a pattern that
# matches nothing stops the stage instead of leaving a warning in the log.
proc read_constraints {} {
  set queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}
  foreach query $queries {
    rename ::$query ::loose_$query
    proc ::$query {args} [string map [list @ $query] {
      set found [::sta::@ {*}$args]
      set patterns {}
      if {[llength $args] && ![string match -* [lindex $args end]]
          && [lindex $args end-1] ni {-of_objects -filter -hsc -libraries}} {
        set patterns [lindex $args end]
      }
      foreach pattern $patterns {
        if {![llength [::sta::@ {*}[lrange $args 0 end-1] -quiet $pattern]]} {
          error "@ $pattern matches nothing"
        }
      }
      if {![llength $found]} {
        error "@ $args matches nothing"
      }
      return $found
    }]
  }
  set failed [catch {read_sdc $::env(SDC_FILE)} message]
  foreach query $queries {
    rename ::$query {}
    rename ::loose_$query ::$query
  }
  if {$failed} {
    error "constraints: $message"
  }
}

proc open_stage {name {corners {ss ff}}} {
  read_libraries $corners
  read_db $::env(RESULTS_DIR)/$name.odb
  read_constraints
  source $::env(RC_FILE)
  set_dont_use $::env(STAGE_DONT_USE)
}

proc save_stage {name} {
  write_db $::env(RESULTS_DIR)/$name.odb
}

proc microns {dbu} {
  return [expr {double($dbu) / [[ord::get_db_tech] getDbUnitsPerMicron]}]
}

proc dbu {microns} {
  return [expr {round($microns * [[ord::get_db_tech] getDbUnitsPerMicron])}]
}

# Instances of one macro, in the order of the indices in their names.
proc find_macros {master_name count} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found [list [$inst getName] $inst]
    }
  }
  if {[llength $found] != $count} {
    error "macros: expected $count instances of $master_name, found [llength $found]"
  }
  set ordered {}
  foreach entry [lsort -dictionary -index 0 $found] {
    lappend ordered [lindex $entry 1]
  }
  return $ordered
}

# Every endpoint constrained, every input delayed, no loop and no clock missing.
proc check_constraints {} {
  if {![check_setup -verbose]} {
    error "constraints: check_setup reports unconstrained or unclocked logic"
  }
}

# Macros fixed, inside the core and apart by at least one halo.
proc check_macros {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set halo [dbu $::env(MACRO_HALO)]
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macros $inst
    }
  }
  set faults {}
  foreach inst $macros {
    set box [$inst getBBox]
    set name [$inst getName]
    if {[$inst getPlacementStatus] ne "FIRM" && [$inst getPlacementStatus] ne "LOCKED"} {
      lappend faults "$name is [$inst getPlacementStatus], not fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
        || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      lappend faults "$name lies outside the core"
    }
    foreach other $macros {
      if {$other eq $inst} {
        continue
      }
      set next [$other getBBox]
      if {[$box xMin] - $halo < [$next xMax] && [$next xMin] < [$box xMax] + $halo
          && [$box yMin] - $halo < [$next yMax] && [$next yMin] < [$box yMax] + $halo} {
        lappend faults "$name and [$other getName] overlap within the halo"
      }
    }
  }
  foreach fault $faults {
    puts "MACRO FAULT: $fault"
  }
  if {[llength $faults]} {
    error "macros: [llength $faults] illegal macro placements"
  }
}

# Every supply pin of every instance on its net.
proc check_supplies {} {
  set open 0
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type ne "POWER" && $type ne "GROUND"} {
        continue
      }
      set net [$iterm getNet]
      set expected [expr {$type eq "POWER" ? "VDD" : "VSS"}]
      if {$net eq "NULL" || [$net getName] ne $expected} {
        puts "SUPPLY FAULT: [$inst getName]/[[$iterm getMTerm] getName] is not on $expected"
        incr open
      }
    }
  }
  if {$open} {
    error "supplies: $open unconnected supply pins"
  }
}

# Both supply nets in one piece from their pins down to every rail and macro pin.
proc check_grid {} {
  foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net} message]} {
      error "supplies: the $net grid is broken: $message"
    }
  }
}

# MIRRORING IN A FIXED ORDER
# optimize_mirroring takes its nets from a hash table keyed by their addresses and sorts
# them by length, so nets of equal length come in an order that differs from run to run.
# From one stitched database, two tree stages mirrored 38,441 and 38,442 cells, with address
# randomization off, and the layouts differed from there on. This walk fixes the order:
# nets by half-perimeter of their pins, longest first and by name among equals; each cell
# with a pin on the edge of a net's box, taken once in that order, is mirrored about its
# vertical axis and kept so when the summed half-perimeter of its nets does not grow.
# Supply nets, special nets and nets with more than max_terms pins are left out.
proc mirror_cells {max_terms} {
  set block [ord::get_db_block]
  set lengths [dict create]
  set order {}
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]
        || [llength [$net getITerms]] > $max_terms} {
      continue
    }
    set box [$net getTermBBox]
    set length [expr {[$box dx] + [$box dy]}]
    dict set lengths $net $length
    lappend order [list $length [$net getName] $net $box]
  }
  set order [lsort -integer -decreasing -index 0 [lsort -index 1 $order]]
  set candidates {}
  set seen [dict create]
  foreach entry $order {
    lassign $entry length name net box
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![[$inst getMaster] isCore] || [$inst isFixed] || [dict exists $seen $inst]} {
        continue
      }
      lassign [$iterm getAvgXY] found x y
      if {$found && ($x == [$box xMin] || $x == [$box xMax] || $y == [$box yMin] || $y == [$box yMax])} {
        dict set seen $inst 1
        lappend candidates $inst
      }
    }
  }
  set flip {R0 MY MY R0 MX R180 R180 MX}
  set before_total 0
  dict for {net length} $lengths {
    incr before_total $length
  }
  set mirrored 0
  foreach inst $candidates {
    set nets {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [dict exists $lengths $net]} {
        lappend nets $net
      }
    }
    set before 0
    foreach net $nets {
      incr before [dict get $lengths $net]
    }
    set orient [$inst getOrient]
    if {![dict exists $flip $orient]} {
      continue
    }
    $inst setLocationOrient [dict get $flip $orient]
    set after 0
    set new_lengths {}
    foreach net $nets {
      set box [$net getTermBBox]
      set length [expr {[$box dx] + [$box dy]}]
      lappend new_lengths $net $length
      incr after $length
    }
    if {$after > $before} {
      $inst setLocationOrient $orient
    } else {
      foreach {net length} $new_lengths {
        dict set lengths $net $length
      }
      incr mirrored
    }
  }
  set after_total 0
  dict for {net length} $lengths {
    incr after_total $length
  }
  puts [format "Mirroring: %d of %d candidates mirrored, half-perimeter %.1f to %.1f um" \
    $mirrored [llength $candidates] [microns $before_total] [microns $after_total]]
}

# UNLOADED DRIVERS
# Cells whose master matches the pattern and whose output drives nothing any more go,
# with their output nets, back to the first cell that still drives a load.
proc remove_unloaded_drivers {names pattern} {
  set block [ord::get_db_block]
  set removed 0
  foreach name $names {
    set net [$block findNet $name]
    while {$net ne "NULL" && ![llength [$net getBTerms]]} {
      set loads 0
      foreach iterm [$net getITerms] {
        incr loads [$iterm isInputSignal]
      }
      set driver [$net getFirstOutput]
      if {$loads || $driver eq "NULL" || ![regexp $pattern [[[$driver getInst] getMaster] getName]]} {
        break
      }
      set inst [$driver getInst]
      set input [$inst findITerm A]
      set next [expr {$input eq "NULL" ? "NULL" : [$input getNet]}]
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $net
      incr removed
      set net $next
    }
  }
  return $removed
}
