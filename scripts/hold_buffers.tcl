source [file join [file dirname [info script]] .. flow scripts stage.tcl]

foreach variable {HOLD_REPORT_ODB HOLD_REPORT_FILE} {
  if {![info exists ::env($variable)]} {
    puts "usage: HOLD_REPORT_ODB=DATABASE.odb HOLD_REPORT_FILE=REPORT.txt openroad -exit scripts/hold_buffers.tcl"
    exit 2
  }
}
set sample_size [expr {[info exists ::env(HOLD_REPORT_SAMPLE)] ? $::env(HOLD_REPORT_SAMPLE) : 300}]
set margin [expr {double($::env(CTS_HOLD_MARGIN))}]
set spef [expr {[info exists ::env(HOLD_REPORT_SPEF)] ? $::env(HOLD_REPORT_SPEF) : ""}]

# INPUTS
# The report of a routed layout gives each buffer to the stage that inserted it, from the
# databases that the stages wrote, and must be given its SPEF.
set stages {}
if {[info exists ::env(HOLD_REPORT_TREE_ODB)]} {
  foreach {stage label variable} {
    tree "clock tree" HOLD_REPORT_TREE_ODB
    grt "global route repair" HOLD_REPORT_GRT_ODB
    ECO "ECO" HOLD_REPORT_ECO_ODB
  } {
    if {![info exists ::env($variable)] || $::env($variable) eq ""} {
      error "hold report: $variable is not set"
    }
    dict set stages $stage [list $label $::env($variable)]
  }
  if {$spef eq ""} {
    error "hold report: HOLD_REPORT_SPEF is not set"
  }
}
foreach file [list $::env(HOLD_REPORT_ODB) $spef {*}[lmap {stage fields} $stages {lindex $fields 1}]] {
  if {$file ne "" && ![file isfile $file]} {
    error "hold report: $file is missing"
  }
}

# DESIGN
# Timed as the stages after the tree time it: flow mode, propagated clocks, placement
# parasitics with the clock wires on the trunk layer, or the SPEF when one is given.
read_libraries {ss ff}
read_db $::env(HOLD_REPORT_ODB)
set block [ord::get_db_block]
source $::env(RC_FILE)
if {$spef ne ""} {
  # Read once for each corner, as the final stage does, because one read without a corner
  # does not reach the FF corner.
  foreach corner {ss ff} {
    read_spef -corner $corner $spef
  }
  set parasitics "SPEF $spef"
} else {
  set_wire_rc -clock -layer $::env(CTS_WIRE_LAYER)
  estimate_parasitics -placement
  set parasitics "placement estimate"
}

# The SDC follows the parasitics, because its port budgets count from the register nearest
# the mean arrival as the SDC finds it. Read first, it chose that register without the
# extracted wires, and x04's report read hold 16 ps better than sign-off at FF.
# The parasitics are then read again, so that the SDC's port loads are timed on them (see
# flow/scripts/eco.tcl).
set ::clock_tree_built 1
read_constraints
if {$spef ne ""} {
  foreach corner {ss ff} {
    read_spef -corner $corner $spef
  }
} else {
  estimate_parasitics -placement
}
set hold_wns [worst_slack -min -corner ff]
set hold_tns [total_negative_slack -min -corner ff]

proc ps {seconds} {
  return [expr {$seconds * 1e12}]
}

proc sta_pin {iterm} {
  return [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

# Earliest or latest arrival of either edge at FF, over every clock, in seconds.
proc arrival_at {pin side} {
  set found ""
  foreach edge {rise fall} {
    set paths [[lindex [$pin vertices] end] path_iterator $edge $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {[lindex [$path tag] 1] ne "ff"} continue
      set time [$path arrival]
      if {$found eq "" || ($side eq "min" ? $time < $found : $time > $found)} {
        set found $time
      }
    }
    $paths finish
  }
  return $found
}

# Rising clock arrival at a register clock pin at FF (early or late).
proc clock_arrival {pin side} {
  set found ""
  set paths [[lindex [$pin vertices] 0] path_iterator rise $side]
  while {[$paths has_next]} {
    set path [$paths next]
    set time [$path arrival]
    if {[regexp {^\S+ ff \S+ \S+ \^ \(clock} [$path tag]]
        && ($found eq "" || ($side eq "min" ? $time < $found : $time > $found))} {
      set found $time
    }
  }
  $paths finish
  return $found
}

# Latest hold required time at an endpoint at FF.
proc hold_required {pin} {
  set found ""
  foreach edge {rise fall} {
    set paths [[lindex [$pin vertices] 0] path_iterator $edge min]
    while {[$paths has_next]} {
      set path [$paths next]
      if {[lindex [$path tag] 1] ne "ff"} continue
      set time [$path required]
      if {abs($time) < 1e-6 && ($found eq "" || $time > $found)} {
        set found $time
      }
    }
    $paths finish
  }
  return $found
}

proc is_hold_buffer {inst} {
  return [regexp {(^|/)hold[0-9]+$} [$inst getName]]
}

proc clock_pin {inst} {
  foreach name {CLK clk} {
    set iterm [$inst findITerm $name]
    if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
      return $iterm
    }
  }
  return "NULL"
}

# The clock gate whose output reaches the clock pin through tree buffers and inverters.
proc clock_gate {inst} {
  set iterm [clock_pin $inst]
  if {$iterm eq "NULL"} {
    return "unclocked"
  }
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return "ungated"
    }
    set source [$driver getInst]
    set master [[$source getMaster] getName]
    if {[string match ICG* $master]} {
      return [$source getName]
    }
    if {![regexp {^(BUF|CKINV|INV)} $master]} {
      return "ungated"
    }
    set net [[$source findITerm A] getNet]
  }
  return "ungated"
}

proc endpoint_class {iterm} {
  set inst [$iterm getInst]
  set master [[$inst getMaster] getName]
  set pin [[$iterm getMTerm] getName]
  if {[[$inst getMaster] isBlock]} {
    return "SRAM input"
  }
  if {[string match ICG* $master]} {
    return "clock gate enable"
  }
  if {[string match SDFH* $master]} {
    switch -- $pin {
      SI { return "scan SI" }
      SE { return "scan enable SE" }
      D  { return "functional D" }
    }
  }
  if {[string match DFF* $master] && $pin eq "D"} {
    return "functional D"
  }
  if {[string match DL* $master] || [string match DH* $master]} {
    return "latch D"
  }
  return "other ($master/$pin)"
}

proc is_repeater {inst} {
  return [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]
}

# The register, macro or port that the data comes from, back through repeaters.
proc data_source {iterm} {
  while {$iterm ne "port" && [is_repeater [$iterm getInst]]} {
    set driver [[[[$iterm getInst] findITerm A] getNet] getFirstOutput]
    set iterm [expr {$driver eq "NULL" ? "port" : $driver}]
  }
  return $iterm
}

proc start_class {iterm} {
  if {$iterm eq "port"} {
    return "input port"
  }
  set master [[$iterm getInst] getMaster]
  if {[$master isBlock]} {
    return "SRAM output"
  }
  if {[$master isSequential]} {
    return "register output"
  }
  return "logic"
}

# HOLD BUFFERS
set buffers {}
foreach inst [$block getInsts] {
  if {[is_hold_buffer $inst]} {
    lappend buffers $inst
  }
}
if {![llength $buffers]} {
  error "hold report: no instance named hold<N> in $::env(HOLD_REPORT_ODB)"
}

# BUFFERS BY STAGE
# A buffer belongs to the first stage whose database holds an instance of its name, and one
# in none of them to the stages after the ECO. Each database is read apart from the design
# and freed at once.
set final_names {}
foreach inst $buffers {
  dict set final_names [$inst getName] 1
}
set first_stage {}
set stage_rows {}
dict for {stage fields} $stages {
  lassign $fields label file
  set database [odb::dbDatabase_create]
  odb::read_db $database $file
  set stage_block [[$database getChip] getBlock]
  if {[$stage_block getName] ne [$block getName]} {
    error "hold report: $file holds [$stage_block getName], not [$block getName]"
  }
  set held 0
  set new 0
  set kept 0
  foreach inst [$stage_block getInsts] {
    if {![is_hold_buffer $inst]} continue
    incr held
    if {[dict exists $first_stage [$inst getName]]} continue
    dict set first_stage [$inst getName] $stage
    incr new
    incr kept [dict exists $final_names [$inst getName]]
  }
  odb::dbDatabase_destroy $database
  if {!$held && $stage eq "tree"} {
    error "hold report: no instance named hold<N> in $file"
  }
  lappend stage_rows [list $label [file tail $file] $held $new [expr {$new - $kept}] $kept]
}
set stage_of {}
set stage_keys {}
if {[dict size $stages]} {
  set later 0
  foreach inst $buffers {
    set name [$inst getName]
    if {[dict exists $first_stage $name]} {
      dict set stage_of $inst [dict get $first_stage $name]
    } else {
      dict set stage_of $inst later
      incr later
    }
  }
  lappend stage_rows [list "after the ECO" [file tail $::env(HOLD_REPORT_ODB)] [llength $buffers] $later - $later]
  set stage_keys [concat [dict keys $stages] later]
}

# CHAINS
# Each buffer is followed forward through further hold buffers to the pins it delays, and
# back to the first driver that is no hold buffer.
set endpoints {}
set buffer_endpoints {}
set roots {}
foreach inst $buffers {
  set root [$inst findITerm A]
  while {1} {
    set driver [[$root getNet] getFirstOutput]
    if {$driver eq "NULL"} {
      set root "port"
      break
    }
    if {![is_hold_buffer [$driver getInst]]} {
      set root $driver
      break
    }
    set root [[$driver getInst] findITerm A]
  }
  set pending [list $inst]
  set reached {}
  while {[llength $pending]} {
    set current [lindex $pending end]
    set pending [lrange $pending 0 end-1]
    set net [[$current findITerm Y] getNet]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      # Port buffers and other repeaters are looked through to the pin that they feed.
      if {[is_repeater [$iterm getInst]]} {
        lappend pending [$iterm getInst]
      } else {
        lappend reached $iterm
      }
    }
    foreach bterm [$net getBTerms] {
      lappend reached "port:[$bterm getName]"
    }
  }
  dict set buffer_endpoints $inst $reached
  foreach endpoint $reached {
    dict set endpoints $endpoint root $root
    dict set endpoints $endpoint source [data_source $root]
    if {![dict exists $endpoints $endpoint count]} {
      dict set endpoints $endpoint count 0
    }
  }
}

# One buffer counts once, for the class of the first pin it delays; buffers shared by
# pins of several classes are counted apart.
set shared 0
dict for {inst reached} $buffer_endpoints {
  set classes {}
  foreach endpoint $reached {
    dict set endpoints $endpoint count [expr {[dict get $endpoints $endpoint count] + 1}]
    if {[string match port:* $endpoint]} {
      set class "output port"
      set gate "port"
    } else {
      set class [endpoint_class $endpoint]
      set gate [clock_gate [$endpoint getInst]]
    }
    dict set endpoints $endpoint class $class
    dict set endpoints $endpoint gate $gate
    lappend classes $class
  }
  if {[llength [lsort -unique $classes]] > 1} {
    incr shared
  }
  dict lappend buffer_class [lindex $classes 0] $inst
  dict lappend buffer_gate [dict get $endpoints [lindex $reached 0] gate] $inst
  dict lappend buffer_start "[start_class [dict get $endpoints [lindex $reached 0] source]] to [lindex $classes 0]" $inst
}

# AREA AND LEAKAGE
set masters {}
foreach inst $buffers {
  dict lappend masters [[$inst getMaster] getName] $inst
}
set total_area 0.0
set leakage [dict create ss 0.0 ff 0.0]
set master_lines {}
dict for {master insts} $masters {
  set sample [sta::find_instance [[lindex $insts 0] getName]]
  set area [get_property [lindex [get_lib_cells */$master] 0] area]
  set total_area [expr {$total_area + $area * [llength $insts]}]
  set line [format "  %-24s %6d cells, %7.3f um2 each" $master [llength $insts] $area]
  foreach corner {ss ff} {
    set cell_leakage [lindex [sta::instance_power $sample $corner] 2]
    dict set leakage $corner [expr {[dict get $leakage $corner] + $cell_leakage * [llength $insts]}]
    append line [format ", %.3f nW at %s" [expr {$cell_leakage * 1e9}] [string toupper $corner]]
  }
  lappend master_lines $line
}
set core_area 0.0
set instance_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] in {CORE_SPACER CORE_WELLTAP} || [$master isBlock]} continue
  if {[string match DECAP* [$master getName]] || [string match FILLER* [$master getName]]} continue
  incr instance_count
  set core_area [expr {$core_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}

# SLACK WITHOUT THE BUFFERS
# The arrival at the chain's first driver against the endpoint's hold required time at FF,
# which is the slack with every buffer and its wire taken out and the remaining wire kept.
proc launch_clock {root} {
  if {$root eq "port"} {
    return ""
  }
  set inst [$root getInst]
  if {![[$inst getMaster] isSequential] && ![[$inst getMaster] isBlock]} {
    return ""
  }
  set iterm [clock_pin $inst]
  return [expr {$iterm eq "NULL" ? "" : [clock_arrival [sta_pin $iterm] min]}]
}

set endpoint_rows {}
dict for {endpoint fields} $endpoints {
  dict with fields {}
  if {[string match port:* $endpoint]} {
    set pin [sta::find_pin [string range $endpoint 5 end]]
    set capture ""
  } else {
    set pin [sta_pin $endpoint]
    set clock_iterm [clock_pin [$endpoint getInst]]
    set capture [expr {$clock_iterm eq "NULL" ? "" : [clock_arrival [sta_pin $clock_iterm] max]}]
  }
  if {$root eq "port"} {
    set root_pin ""
    set start_arrival ""
  } else {
    set root_pin [sta_pin $root]
    set start_arrival [arrival_at $root_pin min]
  }
  set required [hold_required $pin]
  set now [arrival_at $pin min]
  set slack_now [expr {$now ne "" && $required ne "" ? [ps [expr {$now - $required}]] : ""}]
  set slack_bare [expr {$start_arrival ne "" && $required ne "" ? [ps [expr {$start_arrival - $required}]] : ""}]
  set launch [launch_clock $source]
  set skew [expr {$launch ne "" && $capture ne "" ? [ps [expr {$capture - $launch}]] : ""}]
  lappend endpoint_rows [list $endpoint $class $gate $count $slack_now $slack_bare $skew $source]
}

# REPORT
set out [open $::env(HOLD_REPORT_FILE) w]
puts $out "Hold buffers in $::env(HOLD_REPORT_ODB)"
puts $out "Timing: flow mode, FF corner, $parasitics, hold margin $margin ps on top of the SDC uncertainty"
puts $out [format "Hold WNS at FF %.1f ps, TNS at FF %.1f ps" $hold_wns $hold_tns]
set cell_noun "placed cells"
if {[dict size $stages]} {
  puts $out "Stages by instance name in [join [lmap {stage fields} $stages {lindex $fields 1}] {, }]"
  set cell_noun "cells without fill, taps, decaps and macros"
}
puts $out ""
puts $out "TOTAL"
puts $out [format "  %d hold buffers of %d $cell_noun (%.1f%%)" [llength $buffers] $instance_count \
  [expr {100.0 * [llength $buffers] / $instance_count}]]
puts $out [format "  %.1f um2 of %.1f um2 standard cell area (%.1f%%)" $total_area $core_area \
  [expr {100.0 * $total_area / $core_area}]]
puts $out [format "  leakage %.3f uW at SS, %.3f uW at FF" [expr {[dict get $leakage ss] * 1e6}] \
  [expr {[dict get $leakage ff] * 1e6}]]
puts $out [join $master_lines \n]
puts $out "  buffers delaying pins of more than one class: $shared"
puts $out ""

if {[dict size $stages]} {
  puts $out "BY STAGE (first database that holds the name; removed: not in the final layout)"
  puts $out [format "  %-22s %-14s %10s %8s %8s %8s %6s" stage database "in it" new removed kept share]
  foreach row $stage_rows {
    lassign $row label file held new removed kept
    puts $out [format "  %-22s %-14s %10d %8d %8s %8d %5.1f%%" $label $file $held $new $removed $kept \
      [expr {100.0 * $kept / [llength $buffers]}]]
  }
  puts $out ""
}

# With stages given, each row also counts its buffers by the stage that inserted them.
proc class_table {out title groups endpoints rows key total {stage_of {}} {stage_keys {}}} {
  puts $out $title
  set header [format "  %-58s %8s %6s %10s %10s" group buffers share endpoints "per end"]
  foreach stage $stage_keys {
    append header [format " %6s" $stage]
  }
  puts $out $header
  set ranked {}
  dict for {group insts} $groups {
    lappend ranked [list $group [llength $insts]]
  }
  foreach entry [lsort -integer -decreasing -index 1 $ranked] {
    lassign $entry group count
    set ends 0
    foreach row $rows {
      if {[lindex $row $key] eq $group} {
        incr ends
      }
    }
    set line [format "  %-58s %8d %5.1f%% %10d %10.2f" $group $count [expr {100.0 * $count / $total}] $ends \
      [expr {$ends ? double($count) / $ends : 0}]]
    foreach stage $stage_keys {
      set in_stage 0
      foreach inst [dict get $groups $group] {
        incr in_stage [expr {[dict get $stage_of $inst] eq $stage}]
      }
      append line [format " %6d" $in_stage]
    }
    puts $out $line
  }
  puts $out ""
}

class_table $out "BY ENDPOINT CLASS" $buffer_class $endpoints $endpoint_rows 1 [llength $buffers] \
  $stage_of $stage_keys
set start_rows {}
foreach row $endpoint_rows {
  lappend start_rows [list {} "[start_class [lindex $row 7]] to [lindex $row 1]"]
}
class_table $out "BY START AND ENDPOINT CLASS" $buffer_start $endpoints $start_rows 1 [llength $buffers] \
  $stage_of $stage_keys
class_table $out "BY CLOCK GATE OF THE ENDPOINT" $buffer_gate $endpoints $endpoint_rows 2 [llength $buffers] \
  $stage_of $stage_keys

# Slack at FF with the buffers and, estimated, without them, by class.
puts $out "SLACK AT FF BY ENDPOINT CLASS (ps, median and worst; bare: buffers taken out)"
puts $out [format "  %-28s %6s %16s %16s %8s %8s %8s" class ends "now" "bare" "bare<0" "bare<$margin" "no start"]
set by_class {}
foreach row $endpoint_rows {
  dict lappend by_class [lindex $row 1] $row
}
proc median {values} {
  set values [lsort -real $values]
  return [lindex $values [expr {[llength $values] / 2}]]
}
dict for {class rows} $by_class {
  set now {}
  set bare {}
  set failing 0
  set marginal 0
  set unknown 0
  foreach row $rows {
    if {[lindex $row 4] ne ""} {
      lappend now [lindex $row 4]
    }
    if {[lindex $row 5] eq ""} {
      incr unknown
      continue
    }
    lappend bare [lindex $row 5]
    if {[lindex $row 5] < 0} {
      incr failing
    }
    if {[lindex $row 5] < $margin} {
      incr marginal
    }
  }
  set now_text [expr {[llength $now] ? [format "%7.1f %7.1f" [median $now] [tcl::mathfunc::min {*}$now]] : "-"}]
  set bare_text [expr {[llength $bare] ? [format "%7.1f %7.1f" [median $bare] [tcl::mathfunc::min {*}$bare]] : "-"}]
  puts $out [format "  %-28s %6d %16s %16s %8d %8d %8d" $class [llength $rows] $now_text $bare_text $failing $marginal $unknown]
}
puts $out ""

# SKEW
# Capture clock late minus launch clock early at FF, over register-to-register endpoints,
# sampled evenly through the list.
set skewed {}
foreach row $endpoint_rows {
  if {[lindex $row 6] ne ""} {
    lappend skewed $row
  }
}
set step [expr {max(1, [llength $skewed] / $sample_size)}]
set sample {}
for {set index 0} {$index < [llength $skewed] && [llength $sample] < $sample_size} {incr index $step} {
  lappend sample [lindex $skewed $index]
}
puts $out "SKEW AT FF, capture late minus launch early, [llength $sample] of [llength $skewed] register endpoints (ps)"
set bins {-1e9 -20 0 10 20 30 40 60 80 1e9}
set labels {"below -20" "-20 to 0" "0 to 10" "10 to 20" "20 to 30" "30 to 40" "40 to 60" "60 to 80" "80 and up"}
set per_class {}
foreach row $sample {
  dict lappend per_class [lindex $row 1] [lindex $row 6]
}
dict for {class values} $per_class {
  set counts [lrepeat [llength $labels] 0]
  foreach value $values {
    for {set bin 0} {$bin < [llength $labels]} {incr bin} {
      if {$value >= [lindex $bins $bin] && $value < [lindex $bins $bin+1]} {
        lset counts $bin [expr {[lindex $counts $bin] + 1}]
      }
    }
  }
  puts $out [format "  %-20s %4d paths, median %6.1f, max %6.1f" $class [llength $values] [median $values] \
    [tcl::mathfunc::max {*}$values]]
  foreach label $labels count $counts {
    if {$count} {
      puts $out [format "      %-12s %5d" $label $count]
    }
  }
}
puts $out ""

# SCAN LINKS
# Every scan flop whose SI is driven, through hold buffers or not, by another flop. The
# bare slack assumes zero delay from QN to SI, so a link below the margin needs delay
# whatever the chain's wire.
set link_count 0
set link_buffered 0
set link_fail 0
set link_margin 0
set link_same_leaf 0
set link_same_leaf_fail 0
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set si [$inst findITerm SI]
  set net [$si getNet]
  if {$net eq "NULL"} continue
  set root [$net getFirstOutput]
  set buffered 0
  while {$root ne "NULL" && [is_hold_buffer [$root getInst]]} {
    set buffered 1
    set root [[[$root getInst] findITerm A] getNet]
    set root [expr {$root eq "NULL" ? "NULL" : [$root getFirstOutput]}]
  }
  if {$root eq "NULL" || ![string match SDFH* [[[$root getInst] getMaster] getName]]} continue
  incr link_count
  incr link_buffered $buffered
  set start_arrival [arrival_at [sta_pin $root] min]
  set required [hold_required [sta_pin $si]]
  if {$start_arrival eq "" || $required eq ""} continue
  set bare [ps [expr {$start_arrival - $required}]]
  set same [expr {[[[clock_pin $inst] getNet] getId] == [[[clock_pin [$root getInst]] getNet] getId]}]
  incr link_same_leaf $same
  if {$bare < $margin} {
    incr link_margin
    incr link_same_leaf_fail $same
  }
  if {$bare < 0} {
    incr link_fail
  }
}
puts $out "SCAN LINKS (QN to SI between scan flops)"
puts $out "  links: $link_count, with hold buffers: $link_buffered"
puts $out "  bare slack at FF below 0: $link_fail, below the $margin ps margin: $link_margin"
puts $out "  links within one clock leaf net: $link_same_leaf, of which below the margin: $link_same_leaf_fail"
puts $out ""

# SAMPLE PATHS
# Ten buffered endpoints spread through the sample, each with its worst hold path at FF.
puts $out "SAMPLE PATHS AT FF"
puts $out [format "  %-56s %7s %7s %7s %7s %7s %7s %7s" endpoint launch clk2q capture "lib hold" "unc-crpr" slack bare]
set paths {}
set step [expr {max(1, [llength $endpoint_rows] / 10)}]
for {set index 0} {$index < [llength $endpoint_rows] && [llength $paths] < 10} {incr index $step} {
  set row [lindex $endpoint_rows $index]
  set endpoint [lindex $row 0]
  set pin [expr {[string match port:* $endpoint] ? [sta::find_pin [string range $endpoint 5 end]] : [sta_pin $endpoint]}]
  set path_end [lindex [find_timing_paths -to $pin -path_delay min -corner ff] 0]
  if {$path_end eq ""} continue
  lappend paths $pin
  set path_pins [lreverse [[$path_end path] pins]]
  # The launch pin is the last register clock pin on the path, which passes a clock gate's
  # own clock pin on the way when the launching register is gated.
  set launch_pin ""
  set data_pin [lindex $path_pins 0]
  foreach path_pin $path_pins next_pin [lrange $path_pins 1 end] {
    set iterm [sta::sta_to_db_pin $path_pin]
    if {$iterm ne "NULL" && [$iterm isClocked] && [[[$iterm getInst] getMaster] isSequential]
        && $next_pin ne "" && $next_pin ne $path_pin} {
      set launch_pin $path_pin
      set data_pin $next_pin
    }
  }
  set launch [expr {$launch_pin eq "" ? [arrival_at $data_pin min] : [clock_arrival $launch_pin min]}]
  set clock_to_q [expr {$launch_pin eq "" ? 0 : [arrival_at $data_pin min] - $launch}]
  set capture [$path_end target_clk_delay]
  set hold [$path_end margin]
  set other [expr {[$path_end data_required_time] - $capture - $hold}]
  puts $out [format "  %-56s %7.1f %7.1f %7.1f %7.1f %7.1f %7.1f %7s" [string range [get_full_name $pin] end-55 end] \
    [ps $launch] [ps $clock_to_q] [ps $capture] [ps $hold] [ps $other] [ps [$path_end slack]] \
    [expr {[lindex $row 5] eq "" ? "-" : [format %.1f [lindex $row 5]]}]]
}
puts $out ""
close $out
foreach pin [lrange $paths 0 2] {
  report_checks -to $pin -path_delay min -corner ff -format full_clock_expanded -digits 1 >> $::env(HOLD_REPORT_FILE)
}
puts [exec cat $::env(HOLD_REPORT_FILE)]
