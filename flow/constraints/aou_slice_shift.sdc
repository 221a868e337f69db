# clocks, at the 200 MHz shift rate
create_clock -name clk -period 5000 [get_ports clk]
set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

# held pins
# test_mode is held high by the tester for the whole scan test
set_case_analysis 1 [get_ports test_mode]
# scan_en is held high while the chains shift
set_case_analysis 1 [get_ports scan_en]
# mbist_mode is the top's synchronized copy of a quasi-static pin, low during scan test
set_case_analysis 0 [get_ports mbist_mode]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# sram views are typical only
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeregfile_128x64]

source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]

# scan chains, 400 ps inside the slice
set_input_delay {*}$core_clock -max 4600 [get_ports scan_in*]
set_input_delay {*}$core_clock -min 0 [get_ports scan_in*]
set_output_delay {*}$core_clock -max 4600 [get_ports scan_out*]
set_output_delay {*}$core_clock -min 0 [get_ports scan_out*]

# top to slice, registered at the port
set top_inputs [get_ports {rst_n disp_valid disp_tag* disp_bucket* cmp_valid cmp_bucket* iss_credit iss_fast_credit mbist_cmd*}]
set_input_delay {*}$core_clock -max 759 $top_inputs
set_input_delay {*}$core_clock -min 0 $top_inputs

# slice to top, from port registers
set top_outputs [get_ports {iss_valid iss_fast iss_tag* init_done err_underflow mbist_fail*}]
set_output_delay {*}$core_clock -max 759 $top_outputs
set_output_delay {*}$core_clock -min 0 $top_outputs
