source [file join [file dirname [info script]] stage.tcl]

read_lefs
read_db $::env(RESULTS_DIR)/2_2_macros.odb

set block [ord::get_db_block]
set die [$block getDieArea]
set die_x0 [microns [$die xMin]]
set die_y0 [microns [$die yMin]]
set die_x1 [microns [$die xMax]]
set die_y1 [microns [$die yMax]]
set corner 4.0
set pin_length 0.24
set spacing $::env(PIN_SPACING)

# The ports of each bus in bit order, scalars as they are.
proc bus_ports {names} {
  set ports {}
  foreach name $names {
    set bits {}
    foreach bterm [[ord::get_db_block] getBTerms] {
      set port [$bterm getName]
      if {$port eq $name} {
        lappend bits [list -1 $port]
      } elseif {[regexp {^(.*)\[(\d+)\]$} $port -> base bit] && $base eq $name} {
        lappend bits [list $bit $port]
      }
    }
    if {![llength $bits]} {
      error "pins: no port named $name"
    }
    foreach entry [lsort -integer -index 0 $bits] {
      lappend ports [lindex $entry 1]
    }
  }
  return $ports
}

# Spreads the ports evenly over a span of one edge, alternating between the edge's two
# layers, each pin on a track of its layer.
proc place_edge {edge ports from to} {
  global die_x0 die_y0 die_x1 die_y1 pin_length placed pin_order
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  if {$edge eq "west" || $edge eq "east"} {
    set layers $::env(WEST_EAST_PIN_LAYERS)
  } else {
    set layers $::env(NORTH_SOUTH_PIN_LAYERS)
  }
  set inset [expr {$pin_length / 2}]
  set count [llength $ports]
  set step [expr {($to - $from) / double($count)}]
  foreach layer_name $layers {
    set layer [$tech findLayer $layer_name]
    set grid [$block findTrackGrid $layer]
    if {$edge eq "west" || $edge eq "east"} {
      lassign [$grid getGridPatternY 0] origin lines pitch
    } else {
      lassign [$grid getGridPatternX 0] origin lines pitch
    }
    set track($layer_name) [list [microns $origin] [microns $pitch]]
    set width($layer_name) [microns [$layer getWidth]]
    if {$step < [microns $pitch]} {
      error "pins: $count pins on the $edge edge from $from to $to um leave less than two $layer_name tracks a pin"
    }
  }
  for {set index 0} {$index < $count} {incr index} {
    set port [lindex $ports $index]
    set layer_name [lindex $layers [expr {$index % 2}]]
    lassign $track($layer_name) origin pitch
    set along [expr {$from + ($index + 0.5) * $step}]
    set along [expr {$origin + round(($along - $origin) / $pitch) * $pitch}]
    switch $edge {
      west  { set location [list [expr {$die_x0 + $inset}] $along]; set size [list $pin_length $width($layer_name)] }
      east  { set location [list [expr {$die_x1 - $inset}] $along]; set size [list $pin_length $width($layer_name)] }
      south { set location [list $along [expr {$die_y0 + $inset}]]; set size [list $width($layer_name) $pin_length] }
      north { set location [list $along [expr {$die_y1 - $inset}]]; set size [list $width($layer_name) $pin_length] }
    }
    place_pin -pin_name $port -layer $layer_name -location $location -pin_size $size -force_to_die_boundary -placed_status
    lappend placed $port
    if {$edge eq "west" || $edge eq "east"} {
      lappend pin_order [list $edge [expr {$along - $die_y0}] $port $layer_name]
    } else {
      lappend pin_order [list $edge [expr {$along - $die_x0}] $port $layer_name]
    }
  }
  puts [format "Pins: %4d on the %-5s edge from %8.3f to %8.3f um (%s ... %s)" \
    $count $edge $from $to [lindex $ports 0] [lindex $ports end]]
}

# MACRO GEOMETRY
set banks [find_macros $::env(BANK_MACRO) 8]
set row_y0 [microns [[[lindex $banks 0] getBBox] yMin]]
set row_y1 [microns [[[lindex $banks 0] getBBox] yMax]]
set west_banks_x0 [microns [[[lindex $banks 0] getBBox] xMin]]
set west_banks_x1 [microns [[[lindex $banks 3] getBBox] xMax]]
set east_banks_x0 [microns [[[lindex $banks 4] getBBox] xMin]]
set east_banks_x1 [microns [[[lindex $banks 7] getBBox] xMax]]
set middle [expr {($west_banks_x1 + $east_banks_x0) / 2}]
set placed {}
set pin_order {}

# NORTH: AXI
# Read data drops into the pairs below it: bits 255 to 0 over P0 and P1, bits 511 to 256
# over P2 and P3. Control and the AR channel sit between the halves, over the gather.
set axi_data [bus_ports axi_rdata]
set axi_control [bus_ports {axi_rid axi_rresp axi_rlast axi_rvalid axi_rready axi_arready
  axi_arvalid axi_arid axi_araddr axi_arlen axi_arsize axi_arburst}]
set control_half [expr {[llength $axi_control] * $spacing / 2}]
place_edge north [lrange $axi_data 0 255] $west_banks_x0 [expr {$middle - $control_half}]
place_edge north $axi_control [expr {$middle - $control_half}] [expr {$middle + $control_half}]
place_edge north [lrange $axi_data 256 511] [expr {$middle + $control_half}] $east_banks_x1

# SOUTH: OUTPUT STREAM
set south [bus_ports {out_data out_prob out_scale out_first out_last out_end out_error out_tag
  out_valid out_ready}]
set south_half [expr {[llength $south] * $spacing / 2}]
place_edge south $south [expr {$middle - $south_half}] [expr {$middle + $south_half}]

# WEST: COMMAND, PASS-THROUGH IN, CLOCKS, RESETS, SCAN AND APB
# The pass-through crosses over the bank row, so both its edges span the row. The
# command port lies south of it, toward the query buffers, and the clocks start just
# north of it, nearest the middle of the edge.
place_edge west [bus_ports {cmd_data cmd_first cmd_valid cmd_ready}] [expr {$die_y0 + $corner}] $row_y0
place_edge west [bus_ports pass_in] $row_y0 $row_y1
place_edge west [bus_ports {core_clk apb_clk core_rst_n apb_rst_n test_mode scan_en scan_in scan_out
  apb_psel apb_penable apb_pwrite apb_paddr apb_pwdata apb_prdata apb_pready apb_pslverr}] \
  $row_y1 [expr {$die_y1 - $corner}]

# EAST: PASS-THROUGH OUT
place_edge east [bus_ports pass_out] $row_y0 $row_y1

# Every port has exactly one place.
set unplaced {}
foreach bterm [$block getBTerms] {
  set count [llength [lsearch -all -exact $placed [$bterm getName]]]
  if {$count != 1} {
    lappend unplaced "[$bterm getName] ($count)"
  }
}
if {[llength $unplaced]} {
  error "pins: ports placed other than once: [join $unplaced {, }]"
}

# PIN ORDER
# One row a pin for the integration views, edge by edge, each along its edge from the
# south or west end.
set order_file [open $::env(RESULTS_DIR)/pin_order.txt w]
puts $order_file "# generated by make floorplan (flow/scripts/pins.tcl)"
foreach edge {west north east south} {
  foreach entry [lsort -real -index 1 [lsearch -all -inline -index 0 $pin_order $edge]] {
    lassign $entry edge offset port layer_name
    puts $order_file [format "%s %s %s %.3f" $port $edge $layer_name $offset]
  }
}
close $order_file

save_stage 2_3_pins
