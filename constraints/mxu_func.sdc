# CLOCKS
create_clock -name clk -period 888.9 [get_ports clk]
create_clock -name ring_clk -period 5000 [get_ports ring_clk]
set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# MODE
# Functional mode holds scan and test low, so the scan paths and reset bypasses are not timed.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# DRIVERS AND LOADS
set core_inputs [get_ports {a_valid a_instr[*] a_data[*] b_valid b_data[*] c_valid c_data[*]}]
set core_outputs [get_ports {d_valid d_data[*]}]
set ring_outputs [get_ports {ring_out_valid ring_out_data[*]}]
set core_scan_inputs {}
set core_scan_outputs {}
for {set chain 0} {$chain < 20} {incr chain} {
  lappend core_scan_inputs [get_ports "scan_in\[$chain\]"]
  lappend core_scan_outputs [get_ports "scan_out\[$chain\]"]
}
set ring_scan_input [get_ports {scan_in[20]}]
set ring_scan_output [get_ports {scan_out[20]}]
set_driving_cell -lib_cell BUFx8_ASAP7_75t_L -pin Y [get_ports {clk ring_clk}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [get_ports {a_* b_* c_* rst_n test_mode scan_en scan_in[*] ring_rst_n ring_in_*}]
set_load 5 [all_outputs]

# CORE CLOCK PORTS
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set_input_delay {*}$core -max 400 [get_ports {a_valid a_instr[*] a_data[*] b_valid b_data[*]}]
set_input_delay {*}$core -max 330 [get_ports {c_valid c_data[*]}]
set_input_delay {*}$core -min 0 $core_inputs
set_output_delay {*}$core -max 330 $core_outputs
set_output_delay {*}$core -min 0 $core_outputs
set_input_delay {*}$core -max 444.45 [get_ports {rst_n scan_en test_mode}]
set_input_delay {*}$core -min 0 [get_ports {rst_n scan_en test_mode}]
set_input_delay {*}$core -max 444.45 $core_scan_inputs
set_input_delay {*}$core -min 0 $core_scan_inputs
set_output_delay {*}$core -max 444.45 $core_scan_outputs
set_output_delay {*}$core -min 0 $core_scan_outputs

# RING CLOCK PORTS
set ring [at_mean_arrival ring_clk]
set_input_delay {*}$ring -max 2000 [get_ports {ring_in_valid ring_in_data[*] ring_rst_n}]
set_input_delay {*}$ring -min 0 [get_ports {ring_in_valid ring_in_data[*] ring_rst_n}]
set_output_delay {*}$ring -max 2000 $ring_outputs
set_output_delay {*}$ring -min 0 $ring_outputs
set_input_delay {*}$ring -max 2500 $ring_scan_input
set_input_delay {*}$ring -min 0 $ring_scan_input
set_output_delay {*}$ring -max 2500 $ring_scan_output
set_output_delay {*}$ring -min 0 $ring_scan_output

# CLOCK CROSSINGS
# The configuration handshake crosses between the unrelated clocks through synchronizers, so each crossing is bounded to one core period.
set_max_delay 888.9 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
set_max_delay 888.9 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
# The clocks have no phase relation, so hold across them is never checked.
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
