###############################################################################
# Created by write_sdc
###############################################################################
current_design omsk_kvg
###############################################################################
# Timing Constraints
###############################################################################
create_clock -name core_clk -period 943.000 [get_ports {core_clk}]
set_clock_uncertainty -setup 28.000 core_clk
set_clock_uncertainty -hold 8.000 core_clk
set_propagated_clock [get_clocks {core_clk}]
set_input_delay 0.000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {cmd_valid_q$_DFF_P_/CLK}] [get_ports {cmd_valid}]
set_input_delay 515.000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {cmd_valid_q$_DFF_P_/CLK}] [get_ports {cmd_valid}]
set_input_delay 0.000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {cmd_valid_q$_DFF_P_/CLK}] [get_ports {pass_in[0]}]
set_input_delay 470.000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {cmd_valid_q$_DFF_P_/CLK}] [get_ports {pass_in[0]}]
set_input_delay 0.000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {cmd_valid_q$_DFF_P_/CLK}] [get_ports {pass_in[1]}]
set_input_delay 470.000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {cmd_valid_q$_DFF_P_/CLK}] [get_ports {pass_in[1]}]
set_output_delay 0.000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {cmd_valid_q$_DFF_P_/CLK}] [get_ports {pass_out[0]}]
set_output_delay 470.000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {cmd_valid_q$_DFF_P_/CLK}] [get_ports {pass_out[0]}]
set_output_delay 0.000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {cmd_valid_q$_DFF_P_/CLK}] [get_ports {pass_out[1]}]
set_output_delay 470.000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {cmd_valid_q$_DFF_P_/CLK}] [get_ports {pass_out[1]}]
set_output_delay 0.000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {cmd_valid_q$_DFF_P_/CLK}] [get_ports {out_valid}]
set_output_delay 380.000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {cmd_valid_q$_DFF_P_/CLK}] [get_ports {out_valid}]
###############################################################################
# Environment
###############################################################################
set_load -pin_load 3.000 [get_ports {out_valid}]
set_load -pin_load 3.000 [get_ports {pass_out[1]}]
set_load -pin_load 3.000 [get_ports {pass_out[0]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.000 -input_transition_fall 0.000 [get_ports {cmd_valid}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.000 -input_transition_fall 0.000 [get_ports {core_clk}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.000 -input_transition_fall 0.000 [get_ports {pass_in[1]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.000 -input_transition_fall 0.000 [get_ports {pass_in[0]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.000 -input_transition_fall 0.000 [get_ports {test_mode}]
set_case_analysis 0 [get_ports {test_mode}]
set_timing_derate -early 0.950
set_timing_derate -late 1.050
###############################################################################
# Design Rules
###############################################################################
