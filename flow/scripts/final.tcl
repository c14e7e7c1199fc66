source [file join [file dirname [info script]] stage.tcl]

# The SDC is read after the SPEF, and the SPEF again after the SDC, as in the ECO stage
# (flow/scripts/eco.tcl), so that the port budgets count from the register that sign-off
# chooses; read first, it chose that register on arrivals without the extracted wires.
set ::clock_tree_built 1
read_libraries {ss ff}
read_db $::env(RESULTS_DIR)/5_4_fill.odb
source $::env(RC_FILE)
set_dont_use $::env(STAGE_DONT_USE)
set block [ord::get_db_block]

# VIEWS
save_stage 6_final
write_def $::env(RESULTS_DIR)/6_final.def
write_verilog $::env(RESULTS_DIR)/6_final.v
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/6_final.spef
foreach corner {ss ff} {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}
read_constraints
foreach corner {ss ff} {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}

# REPORTS
set cell_area 0.0
set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] && ![string match {FILLER*} [$master getName]] && ![string match {DECAP*} [$master getName]]
      && ![string match {TAPCELL*} [$master getName]]} {
    set cell_area [expr {$cell_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
    incr cells
  }
}
set summary [list \
  [format "setup WNS at SS: %.1f ps" [worst_slack -max -corner ss]] \
  [format "setup TNS at SS: %.1f ps" [total_negative_slack -max -corner ss]] \
  [format "setup WNS at FF: %.1f ps" [worst_slack -max -corner ff]] \
  [format "hold WNS at SS: %.1f ps" [worst_slack -min -corner ss]] \
  [format "hold WNS at FF: %.1f ps" [worst_slack -min -corner ff]] \
  [format "hold TNS at FF: %.1f ps" [total_negative_slack -min -corner ff]] \
  [format "setup endpoints failing: %d" [sta::endpoint_violation_count max]] \
  [format "hold endpoints failing: %d" [sta::endpoint_violation_count min]] \
  [format "cells without fill and taps: %d, area %.0f um2" $cells $cell_area]]
set report [open $::env(REPORTS_DIR)/6_final_summary.txt w]
puts $report [join $summary \n]
close $report
puts [join $summary \n]
report_checks -path_delay max -scenes ss -group_path_count 50 -endpoint_path_count 1 \
  -fields {fanout capacitance slew} -digits 1 > $::env(REPORTS_DIR)/6_final_setup.txt
report_checks -path_delay min -scenes ff -group_path_count 20 -endpoint_path_count 1 \
  -digits 1 > $::env(REPORTS_DIR)/6_final_hold_ff.txt
report_check_types -max_slew -max_capacitance -violators > $::env(REPORTS_DIR)/6_final_electrical.txt
report_clock_skew -setup -scenes ss -digits 1 > $::env(REPORTS_DIR)/6_final_clocks.txt
report_clock_skew -hold -scenes ff -digits 1 >> $::env(REPORTS_DIR)/6_final_clocks.txt

# PICTURE
save_image -width 1600 $::env(REPORTS_DIR)/routed.png
