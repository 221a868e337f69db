# clocks
create_clock -name clk -period 909 [get_ports clk]
set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

# drivers and loads
# the clock port gets no driving cell, because the top reads timing views written from this file and a driver would be counted into every arc
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs -no_clocks]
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

# top to slice, registered at the port
set top_inputs [get_ports {rst_n disp_valid disp_tag* disp_bucket* cmp_valid cmp_bucket* iss_credit iss_fast_credit mbist_mode mbist_cmd*}]
set_input_delay {*}$core_clock -max 759 $top_inputs
set_input_delay {*}$core_clock -min 0 $top_inputs

# slice to top, from port registers
set top_outputs [get_ports {iss_valid iss_fast iss_tag* init_done err_underflow mbist_fail*}]
set_output_delay {*}$core_clock -max 759 $top_outputs
set_output_delay {*}$core_clock -min 0 $top_outputs

# scan, 400 ps inside the slice as in shift
# test_mode and scan_en stay free here, so that shift paths get hold repair.
# both are static within a mode, so their trees into every SE pin get the whole core period
set mode_inputs [get_ports {test_mode scan_en}]
set_input_delay {*}$core_clock -max 0 $mode_inputs
set_input_delay {*}$core_clock -min 0 $mode_inputs

set scan_inputs [get_ports scan_in*]
set scan_outputs [get_ports scan_out*]
set_input_delay {*}$core_clock -max 509 $scan_inputs
set_input_delay {*}$core_clock -min 0 $scan_inputs
set_output_delay {*}$core_clock -max 509 $scan_outputs
set_output_delay {*}$core_clock -min 0 $scan_outputs
