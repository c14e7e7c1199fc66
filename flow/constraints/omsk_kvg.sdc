source /opt/signoff/sdc.tcl

if {[info exists ::SIGNOFF_MODE]} {
  set mode $::SIGNOFF_MODE
} else {
  set mode $::env(SIGNOFF_MODE)
}

# CLOCKS
switch -- $mode {
  func    { set core_period 943 }
  flow    { set core_period 943 }
  shift   { set core_period 10000 }
  default { error "omsk_kvg.sdc: unknown mode '$mode', expected func, shift or flow" }
}
set apb_period 10000

create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name apb_clk -period $apb_period [get_ports apb_clk]
set_clock_uncertainty -setup 28 [get_clocks {core_clk apb_clk}]
set_clock_uncertainty -hold 8 [get_clocks {core_clk apb_clk}]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [get_clocks {core_clk apb_clk}]
}

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM views exist only at the typical corner, so their arcs carry 10% each way in
# place of the 5% of the characterized cells.
set sram_cells [get_lib_cells {*/fakeram_256x128 */fakeram7_256x32}]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late 1.10 -cell_delay $sram_cells

# MODES
if {$mode eq "func"} {
  # Functional mode holds test_mode and scan_en low, so the reset synchronizers are in
  # the reset path and every scan flop takes its D input.
  set_case_analysis 0 [get_ports {test_mode scan_en}]
} elseif {$mode eq "shift"} {
  # Shift mode holds test_mode and scan_en high, so the raw resets reach every flop and
  # every scan flop takes its SI input.
  set_case_analysis 1 [get_ports {test_mode scan_en}]
} else {
  # The flow holds test_mode low and leaves scan_en free, so that placement buffers scan_en
  # and hold repair covers the shift paths with the functional ones. scan_en gets the whole
  # period, because it is static in both modes that sign-off times.
  set_case_analysis 0 [get_ports test_mode]
  set_input_delay {*}[at_mean_arrival core_clk] 0 [get_ports scan_en]
}

# BOUNDARY
# Each port is driven by the neighbour's BUFx4 and loaded by its input buffer and about
# 15 um of wire across the abutment (0.17 fF/um).
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 3 [all_outputs]

set core_edge [at_mean_arrival core_clk]
set apb_edge [at_mean_arrival apb_clk]

# AXI4 READ MASTER
set axi_inputs [get_ports {axi_arready axi_rvalid axi_rid[*] axi_rdata[*] axi_rresp[*] axi_rlast}]
set axi_outputs [get_ports {axi_arvalid axi_arid[*] axi_araddr[*] axi_arlen[*] axi_arsize[*] axi_arburst[*] axi_rready}]
set_input_delay {*}$core_edge -max 425 $axi_inputs
set_input_delay {*}$core_edge -min 0 $axi_inputs
set_output_delay {*}$core_edge -max 425 $axi_outputs
set_output_delay {*}$core_edge -min 0 $axi_outputs

# COMMAND
set cmd_inputs [get_ports {cmd_valid cmd_first cmd_data[*]}]
set cmd_outputs [get_ports cmd_ready]
set_input_delay {*}$core_edge -max 515 $cmd_inputs
set_input_delay {*}$core_edge -min 0 $cmd_inputs
set_output_delay {*}$core_edge -max 515 $cmd_outputs
set_output_delay {*}$core_edge -min 0 $cmd_outputs

# SOUTH STREAM
set south_inputs [get_ports out_ready]
set south_outputs [get_ports {out_valid out_data[*] out_prob[*] out_scale[*] out_first out_last out_end out_error out_tag[*]}]
set_input_delay {*}$core_edge -max 380 $south_inputs
set_input_delay {*}$core_edge -min 0 $south_inputs
set_output_delay {*}$core_edge -max 380 $south_outputs
set_output_delay {*}$core_edge -min 0 $south_outputs

# PASS-THROUGH
set_input_delay {*}$core_edge -max 470 [get_ports {pass_in[*]}]
set_input_delay {*}$core_edge -min 0 [get_ports {pass_in[*]}]
set_output_delay {*}$core_edge -max 470 [get_ports {pass_out[*]}]
set_output_delay {*}$core_edge -min 0 [get_ports {pass_out[*]}]

# APB
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
set_input_delay {*}$apb_edge -max 4000 $apb_inputs
set_input_delay {*}$apb_edge -min 0 $apb_inputs
set_output_delay {*}$apb_edge -max 4000 $apb_outputs
set_output_delay {*}$apb_edge -min 0 $apb_outputs

# SCAN
# The tester takes 40% of the core_clk period each way. Chain 7 ends in the apb_clk
# flops, so its output counts from apb_clk.
set scan_budget [expr {0.4 * $core_period}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$core_edge -max $scan_budget [get_ports {scan_in[*]}]
set_input_delay {*}$core_edge -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$core_edge -max $scan_budget $core_scan_outputs
set_output_delay {*}$core_edge -min 0 $core_scan_outputs
set_output_delay {*}$apb_edge -max $scan_budget [get_ports {scan_out[7]}]
set_output_delay {*}$apb_edge -min 0 [get_ports {scan_out[7]}]

# RESETS
# Both resets are asserted asynchronously and released through kvg_reset_sync. Each
# gets a zero delay on its own clock, and one period of that clock then bounds its paths
# to the first synchronizer stages, the port gates and, in test mode, to every flop.
set_input_delay {*}$core_edge 0 [get_ports core_rst_n]
set_input_delay {*}$apb_edge 0 [get_ports apb_rst_n]
set_max_delay -ignore_clock_latency -from [get_ports core_rst_n] $core_period
set_max_delay -ignore_clock_latency -from [get_ports apb_rst_n] $apb_period
# The raw resets are sampled by synchronizers or act asynchronously, so they have no
# hold relation to either clock.
set_false_path -hold -from [get_ports {core_rst_n apb_rst_n}]

# APB CROSSING
if {$mode ne "shift"} {
  # The request fields stay stable while the synchronized request level is high, and
  # the read data while the acknowledge is high. One core_clk period each way keeps the
  # held data ahead of the two-flop synchronizer that qualifies it.
  set_max_delay -ignore_clock_latency -from [get_clocks apb_clk] -to [get_clocks core_clk] $core_period
  set_max_delay -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks apb_clk] $core_period
  # The two clocks are asynchronous in functional mode, so the crossing has no hold
  # relation. The tester runs both from one source in shift mode, where the chain
  # through the lockup latch is timed as a synchronous path.
  set_false_path -hold -from [get_clocks core_clk] -to [get_clocks apb_clk]
}
# No chain crosses from apb_clk to core_clk. In shift mode the core_clk flops that apb_clk
# flops feed take their scan input, or are synchronizer first stages outside the chains
# whose value the shift never reads, so that direction has no hold relation in any mode.
set_false_path -hold -from [get_clocks apb_clk] -to [get_clocks core_clk]
