source [file join [file dirname [info script]] stage.tcl]

# The tree is built, so the SDC propagates the clocks and counts port budgets from it.
# The SDC is read only once the global route's parasitics are estimated (see CONSTRAINTS).
set ::clock_tree_built 1
read_libraries {ss ff}
read_db $::env(RESULTS_DIR)/4_1_cts.odb
source $::env(RC_FILE)
set_dont_use $::env(STAGE_DONT_USE)
set block [ord::get_db_block]
set start_count 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "CORE_SPACER"} {
    incr start_count
  }
}

# LAYERS
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
foreach entry $::env(GRT_LAYER_ADJUSTMENTS) {
  lassign [split $entry :] layer adjustment
  set_global_routing_layer_adjustment $layer $adjustment
}

# GLOBAL ROUTE
# The router writes no congestion report when nothing overflows, so an old one goes first.
file delete -force $::env(REPORTS_DIR)/5_grt_congestion_first.rpt $::env(REPORTS_DIR)/5_grt_congestion.rpt
# Congestion is allowed so that the stage saves and reports what is left, and the
# record judges it.
global_route -congestion_iterations $::env(GRT_CONGESTION_ITERATIONS) -allow_congestion -verbose \
  -congestion_report_file $::env(REPORTS_DIR)/5_grt_congestion_first.rpt

# CONSTRAINTS
# The port budgets count from the register nearest the mean arrival as the SDC finds it,
# so the SDC is read on the global route's parasitics, as sign-off reads it on the
# extracted ones. Read before them, as up to x04, it chose that register on arrivals
# without wires: on x04's global-routed database it chose axi_rx/queue_addr[0][17] and
# read hold -3.3 ps at FF on 11 endpoints; read after them, out/skid_data[5][237] and
# -21.7 ps on 1,304 endpoints, near the -19.7 ps on 1,051 that x04's extracted layout
# gave with the SDC read after its SPEF. The misses then went to the ECO, after routing.
estimate_parasitics -global_routing
read_constraints

# REPAIR
# Slew and capacitance first, then setup and hold on global-route parasitics. The new
# cells are legalized and their nets routed again each time. A second round repairs
# what the first one's new routes changed: in r08 the hold repair ended at +5.0 ps and
# the rerouted layout read -8.6 ps at FF on four endpoints, which reached sign-off.
# Setup keeps a margin here, because the routed layout read 8 ps less than the global
# route on the bank-to-dot paths.
proc repair_round {report_args} {
  estimate_parasitics -global_routing
  repair_design -slew_margin $::env(GRT_SLEW_MARGIN) -cap_margin $::env(GRT_SLEW_MARGIN)
  global_route -start_incremental
  detailed_placement
  global_route -end_incremental -allow_congestion
  estimate_parasitics -global_routing
  repair_timing -setup -setup_margin $::env(GRT_SETUP_MARGIN)
  repair_timing -hold -hold_margin $::env(GRT_HOLD_MARGIN)
  global_route -start_incremental
  detailed_placement
  global_route -end_incremental -allow_congestion {*}$report_args
}
repair_round {}
repair_round [list -congestion_report_file $::env(REPORTS_DIR)/5_grt_congestion.rpt]

# FILL
# Decap and filler cells go in ahead of detailed routing, because decap cells carry M1
# shapes that wires routed before them could break spacing to.
filler_placement $::env(FILL_CELLS)
check_placement -verbose
check_macros
global_connect
check_supplies
save_stage 5_1_grt

# REPORTS
estimate_parasitics -global_routing
set end_count 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "CORE_SPACER"} {
    incr end_count
  }
}
set overflow_cells 0
if {[file exists $::env(REPORTS_DIR)/5_grt_congestion.rpt]} {
  set overflow_cells [llength [regexp -all -inline {violation type} [exec cat $::env(REPORTS_DIR)/5_grt_congestion.rpt]]]
}
set summary [list \
  [format "setup WNS at SS: %.1f ps" [worst_slack -max -corner ss]] \
  [format "setup TNS at SS: %.1f ps" [total_negative_slack -max -corner ss]] \
  [format "setup endpoints failing: %d" [sta::endpoint_violation_count max]] \
  [format "setup WNS at FF: %.1f ps" [worst_slack -max -corner ff]] \
  [format "hold WNS at SS: %.1f ps" [worst_slack -min -corner ss]] \
  [format "hold TNS at SS: %.1f ps" [total_negative_slack -min -corner ss]] \
  [format "hold WNS at FF: %.1f ps" [worst_slack -min -corner ff]] \
  [format "hold TNS at FF: %.1f ps" [total_negative_slack -min -corner ff]] \
  [format "hold endpoints failing: %d" [sta::endpoint_violation_count min]] \
  [format "repair cells: %d, instances: %d" [expr {$end_count - $start_count}] $end_count] \
  "gcells in the final congestion report: $overflow_cells"]
set report [open $::env(REPORTS_DIR)/5_grt_summary.txt w]
puts $report [join $summary \n]
close $report
puts [join $summary \n]
report_checks -path_delay max -scenes ss -group_path_count 50 -endpoint_path_count 1 \
  -fields {fanout capacitance slew} -digits 1 > $::env(REPORTS_DIR)/5_grt_setup.txt
report_checks -path_delay min -scenes ss -group_path_count 20 -endpoint_path_count 1 \
  -digits 1 > $::env(REPORTS_DIR)/5_grt_hold_ss.txt
report_checks -path_delay min -scenes ff -group_path_count 20 -endpoint_path_count 1 \
  -digits 1 > $::env(REPORTS_DIR)/5_grt_hold_ff.txt
report_clock_skew -setup -scenes ss -digits 1

# PICTURE
# The supply wires are dropped from this session, after the database is saved, so that
# the congestion map shows.
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    foreach wire [$net getSWires] {
      odb::dbSWire_destroy $wire
    }
  }
}
save_image -width 1600 -display_option {{Heat Maps/Routing Congestion} true} \
  $::env(REPORTS_DIR)/grt_congestion.png
