source [file join [file dirname [info script]] stage.tcl]

# Both corners are loaded and the SDC is read after the final SPEF, and the SPEF again
# after it, as in the final stage (flow/scripts/final.tcl): every port delay counts from
# the register nearest the mean clock arrival at every corner as the SDC finds it when
# it is read, so the view carries the -reference_pin that sign-off chooses on the
# extracted layout. Without a SPEF (a trial on an earlier database) the parasitics are
# estimated from placement, and the log says so.
set ::clock_tree_built 1
read_libraries {ss ff}
read_db $::env(HANDOFF_ODB)
source $::env(RC_FILE)

# PARASITICS
proc read_parasitics {} {
  if {[file exists $::env(HANDOFF_SPEF)]} {
    foreach corner {ss ff} {
      read_spef -corner $corner $::env(HANDOFF_SPEF)
    }
    return "NOTE parasitics: $::env(HANDOFF_SPEF) at ss and ff"
  }
  estimate_parasitics -placement
  return "NOTE parasitics: estimated from placement, no SPEF at $::env(HANDOFF_SPEF)"
}
puts [read_parasitics]
read_constraints
puts [read_parasitics]

# VIEW
write_sdc -no_timestamp -digits 3 $::env(HANDOFF_SDC)

# REFERENCE REGISTERS
# The registers that the written delays count from, one line a clock. write_sdc braces
# every name, and a register's name may hold brackets.
set view [open $::env(HANDOFF_SDC)]
set references [dict create]
while {[gets $view line] >= 0} {
  if {[regexp {\-reference_pin \[get_pins \{([^\}]+)\}\]} $line -> pin]} {
    if {![regexp {\-clock \[get_clocks \{([^\}]+)\}\]} $line -> clock]} {
      error "handoff: a -reference_pin without a clock in $::env(HANDOFF_SDC): $line"
    }
    dict set references $clock $pin 1
  }
}
close $view
if {![dict size $references]} {
  error "handoff: no -reference_pin in $::env(HANDOFF_SDC)"
}
dict for {clock pins} $references {
  puts "NOTE reference $clock: [join [lsort [dict keys $pins]] {, }]"
}
