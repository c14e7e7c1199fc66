source [file join [file dirname [info script]] stage.tcl]

# LIBRARIES OF ONE CORNER
# Only this corner's libraries are loaded. With both corners the model takes the slow
# clock-to-output into the fast view too, and the parent would miss hold violations.
foreach file $::env(HANDOFF_LIB_FILES) {
  read_liberty $file
}

set ::clock_tree_built 1
read_db $::env(HANDOFF_ODB)
read_constraints
source $::env(RC_FILE)

# PARASITICS
if {[file exists $::env(HANDOFF_SPEF)]} {
  read_spef $::env(HANDOFF_SPEF)
  puts "NOTE parasitics: $::env(HANDOFF_SPEF)"
} else {
  estimate_parasitics -placement
  puts "NOTE parasitics: estimated from placement, no SPEF at $::env(HANDOFF_SPEF)"
}

# MODEL
write_timing_model -library_name $::env(HANDOFF_LIBRARY) -cell_name $::env(DESIGN_NAME) $::env(HANDOFF_LIB)

# SUPPLY PINS
# write_timing_model lists the supply ports as signal inputs without timing. They are
# rewritten as pg_pin groups on the corner's nominal voltage, so that the parent's timer
# does not take them for unconstrained inputs.
set model [open $::env(HANDOFF_LIB)]
set text [read $model]
close $model
if {![regexp {nom_voltage\s*:\s*([0-9.]+);} $text -> voltage]} {
  error "handoff: no nom_voltage in $::env(HANDOFF_LIB)"
}
set voltage_maps ""
foreach bterm [[ord::get_db_block] getBTerms] {
  set type [$bterm getSigType]
  if {$type ni {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  set level [expr {$type eq "POWER" ? $voltage : 0}]
  set pg_type [expr {$type eq "POWER" ? "primary_power" : "primary_ground"}]
  append voltage_maps "  voltage_map ($name, $level);\n"
  set group "pg_pin(\"$name\") {\n      voltage_name : $name;\n      pg_type : $pg_type;\n    }"
  if {[regsub "pin\\(\"$name\"\\) \\{\[^{}\]*\\}" $text $group text] != 1} {
    error "handoff: supply $name is not one plain pin in $::env(HANDOFF_LIB)"
  }
}
regsub {(\n\s*nom_voltage\s*:[^\n]*\n)} $text "\\1$voltage_maps" text
set model [open $::env(HANDOFF_LIB) w]
puts -nonewline $model $text
close $model
