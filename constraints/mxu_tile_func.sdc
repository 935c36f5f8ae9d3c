# CLOCK
create_clock -name clk -period 888.9 [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# MODE
# Functional mode holds the scan enable low, so only the D side of each scan flop is timed.
set_case_analysis 0 [get_ports scan_en]

# DRIVERS AND LOADS
set hop_inputs [get_ports {a_in_* b_in_* c_in_* d_in_*}]
set hop_outputs [get_ports {a_out_* b_out_* c_out_* d_out_*}]
set static_inputs [get_ports {tile_row[*] scan_en scan_in[*]}]
set scan_outputs [get_ports {scan_out[*]}]
set_driving_cell -lib_cell BUFx8_ASAP7_75t_L -pin Y [get_ports clk]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [concat $hop_inputs $static_inputs]
set_load 5 [concat $hop_outputs $scan_outputs]

# HOP PORTS
# The budgets add up to more than the period less uncertainty plus 10 ps of channel (880 against 872 ps),
# so a neighbour that meets its output budget also meets this input budget. The input minimum of 0 stands
# for the fastest neighbour, so hop hold is repaired here on the capturing side.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set_input_delay {*}$outside -max 320 $hop_inputs
set_input_delay {*}$outside -min 0 $hop_inputs
set_output_delay {*}$outside -max 560 $hop_outputs
set_output_delay {*}$outside -min 0 $hop_outputs

# TILE ROW AND SCAN PORTS
set_input_delay {*}$outside -max 444.45 $static_inputs
set_input_delay {*}$outside -min 0 $static_inputs
set_output_delay {*}$outside -max 444.45 $scan_outputs
set_output_delay {*}$outside -min 0 $scan_outputs
