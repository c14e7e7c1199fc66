source [file join [file dirname [info script]] stage.tcl]

read_lefs
read_db $::env(RESULTS_DIR)/2_1_floorplan.odb

set block [ord::get_db_block]
set core [$block getCoreArea]
set core_x0 [microns [$core xMin]]
set core_y0 [microns [$core yMin]]
set core_x1 [microns [$core xMax]]
set core_y1 [microns [$core yMax]]

proc snap {value origin step} {
  return [expr {$origin + round(($value - $origin) / $step) * $step}]
}

set banks [find_macros $::env(BANK_MACRO) 8]
set tables [find_macros $::env(TABLE_MACRO) 2]
set bank_master [[lindex $banks 0] getMaster]
set bank_width [microns [$bank_master getWidth]]
set bank_height [microns [$bank_master getHeight]]
set table_master [[lindex $tables 0] getMaster]
set table_width [microns [$table_master getWidth]]
set table_height [microns [$table_master getHeight]]
set halo $::env(MACRO_HALO)
set channel $::env(MACRO_CHANNEL)
set pair_gap $::env(PAIR_GAP)

# BANK ROW
# Four pairs from west to east, each a mirrored west bank and an unmirrored east bank
# whose M4 pins face each other across the channel. The row keeps EAST_COLUMN free at
# the east edge for the second pass-through stage and leaves the rest to the west column.
# The gaps east of the pairs in REPEATER_PAIRS are widened by REPEATER_BAY for the
# pass-through repeaters.
set pair_width [expr {2 * $bank_width + $channel}]
set pair_x {}
set offset 0.0
foreach pair {0 1 2 3} {
  lappend pair_x $offset
  set offset [expr {$offset + $pair_width + $pair_gap}]
  if {$pair in $::env(REPEATER_PAIRS)} {
    set offset [expr {$offset + $::env(REPEATER_BAY)}]
  }
}
set row_width [expr {[lindex $pair_x end] + $pair_width}]
set row_x0 [snap [expr {$core_x1 - $::env(EAST_COLUMN) - $row_width}] $core_x0 0.054]
set free_height [expr {$core_y1 - $core_y0 - $bank_height}]
set row_y0 [snap [expr {$core_y0 + (1.0 - $::env(NORTH_SHARE)) * $free_height}] $core_y0 0.270]

set table_x0 [snap [expr {$core_x0 + $::env(TABLE_EDGE_GAP)}] $core_x0 0.054]
if {$table_x0 + $table_width + 2 * $halo > $row_x0 - $::env(WEST_LOGIC)} {
  error "macros: the core is too narrow for the west column ([format %.1f $row_x0] um left of the bank row)"
}
if {$row_x0 < $core_x0 || $row_y0 < $core_y0} {
  error "macros: the bank row does not fit in the core"
}

foreach inst $banks index {0 1 2 3 4 5 6 7} {
  set pair [expr {$index / 2}]
  set side [expr {$index % 2}]
  set x [expr {$row_x0 + [lindex $pair_x $pair] + $side * ($bank_width + $channel)}]
  set orientation [expr {$side ? "R0" : "MY"}]
  place_macro -macro_name [$inst getName] -location [list $x $row_y0] -orientation $orientation
  puts [format "Bank %d (P%d) %-40s at %8.3f %8.3f %s" $index $pair [$inst getName] $x $row_y0 $orientation]
}

# BLOCK TABLE
# Both macros stand in the west column beside the bank row, entry 0's macro to the
# south, mirrored so that their pins face east.
set stack_height [expr {2 * $table_height + 2 * $halo}]
set stack_y0 [expr {$row_y0 + ($bank_height - $stack_height) / 2}]
foreach inst $tables index {0 1} {
  set y [snap [expr {$stack_y0 + $index * ($table_height + 2 * $halo)}] $core_y0 0.270]
  place_macro -macro_name [$inst getName] -location [list $table_x0 $y] -orientation MY
  puts [format "Table %d %-40s at %8.3f %8.3f MY" $index [$inst getName] $table_x0 $y]
}

# CHANNEL BLOCKAGES
# Soft blockages keep global placement out of the channels, which the crossbar's wires
# need. Repair buffers may still go there.
foreach {west east} $banks {
  set west_box [$west getBBox]
  set east_box [$east getBBox]
  set blockage [odb::dbBlockage_create $block [expr {[$west_box xMax] + [dbu $halo]}] [$west_box yMin] \
    [expr {[$east_box xMin] - [dbu $halo]}] [$west_box yMax]]
  $blockage setSoft
}

check_macros
save_stage 2_2_macros
