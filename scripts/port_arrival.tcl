source [file join [file dirname [info script]] .. flow scripts stage.tcl]

foreach variable {ARRIVAL_ODB ARRIVAL_CORNER ARRIVAL_FILE} {
  if {![info exists ::env($variable)]} {
    puts "usage: ARRIVAL_ODB=DATABASE.odb ARRIVAL_CORNER=ss|ff ARRIVAL_FILE=REPORT.txt \[ARRIVAL_SPEF=FILE.spef\]\
      openroad -exit scripts/port_arrival.tcl"
    exit 2
  }
}
set corner $::env(ARRIVAL_CORNER)
set spef [expr {[info exists ::env(ARRIVAL_SPEF)] ? $::env(ARRIVAL_SPEF) : ""}]
if {$corner ni {ss ff}} {
  error "port arrival: ARRIVAL_CORNER is '$corner', not ss or ff"
}
foreach file [concat $::env(ARRIVAL_ODB) $spef] {
  if {![file readable $file]} {
    error "port arrival: $file is missing"
  }
}

# DESIGN
# One corner a session, with the extracted parasitics where given.
define_corners $corner
foreach file [expr {$corner eq "ss" ? $::env(SLOW_LIB_FILES) : $::env(FAST_LIB_FILES)}] {
  read_liberty -corner $corner $file
}
read_db $::env(ARRIVAL_ODB)
set ::clock_tree_built 1
read_constraints
source $::env(RC_FILE)
if {$spef ne ""} {
  read_spef $spef
  set parasitics "SPEF $spef"
} else {
  set_wire_rc -clock -layer $::env(CTS_WIRE_LAYER)
  estimate_parasitics -placement
  set parasitics "placement estimate"
}

# REGISTERS ON INPUT PORTS
# Flops whose D pin is reached from an input of CTS_PORT_INTERFACES through
# combinational cells, by interface.
set interfaces [dict create]
foreach entry $::env(CTS_PORT_INTERFACES) {
  lassign [split $entry :] label pattern
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getIoType] eq "INPUT" && [string match $pattern [$bterm getName]]} {
      dict lappend interfaces $label [$bterm getNet]
    }
  }
}
set captured [dict create]
dict for {label nets} $interfaces {
  set seen [dict create]
  while {[llength $nets]} {
    set net [lindex $nets end]
    set nets [lrange $nets 0 end-1]
    if {$net eq "NULL" || [dict exists $seen $net]} {
      continue
    }
    dict set seen $net 1
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {![$iterm isInputSignal] || [$master isBlock] || [regexp {^(ICG|DLL)} [$master getName]]} {
        continue
      }
      if {[$master isSequential]} {
        if {[[$iterm getMTerm] getName] eq "D" && ![dict exists $captured $inst]} {
          dict set captured $inst $label
        }
        continue
      }
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal]} {
          lappend nets [$output getNet]
        }
      }
    }
  }
}
if {![dict size $captured]} {
  error "port arrival: no register captures an input of CTS_PORT_INTERFACES"
}

# ARRIVALS
# Midway between early and late, against the mean of every core_clk register, as the
# port budgets count them.
lassign [::clock_arrival::measure core_clk] name pins means
set mean [expr {[dict get $means $corner] * 1e12}]
set groups [dict create]
dict for {inst label} $captured {
  set pin [sta::find_pin "[$inst getName]/CLK"]
  if {![dict exists $pins $pin]} {
    error "port arrival: no core_clk arrival at [$inst getName]/CLK"
  }
  dict lappend groups $label [expr {[dict get $pins $pin $corner] * 1e12 - $mean}]
}
set all [lmap {pin corners} $pins {expr {[dict get $corners $corner] * 1e12 - $mean}}]

set out [open $::env(ARRIVAL_FILE) w]
puts $out "Port registers against the mean core_clk arrival in $::env(ARRIVAL_ODB)"
puts $out [format "Corner %s, %s, flow mode; mean register arrival %.1f ps" [string toupper $corner] $parasitics $mean]
puts $out [format "all %d core_clk registers: %.1f to %+.1f ps" [llength $all] \
  [tcl::mathfunc::min {*}$all] [tcl::mathfunc::max {*}$all]]
puts $out "interface  registers    least   median     most (ps)"
foreach label [lsort [dict keys $groups]] {
  set values [lsort -real [dict get $groups $label]]
  puts $out [format "%-9s  %9d  %7.1f  %7.1f  %7.1f" $label [llength $values] [lindex $values 0] \
    [lindex $values [expr {[llength $values] / 2}]] [lindex $values end]]
}
close $out
puts [exec cat $::env(ARRIVAL_FILE)]
