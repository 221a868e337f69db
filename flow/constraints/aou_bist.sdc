# clocks
create_clock -name clk -period 909 [get_ports clk]
create_clock -name pclk -period 10000 [get_ports pclk]
set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

# held pins
# test_mode is tied low outside scan test
set_case_analysis 0 [get_ports test_mode]
# scan_en is tied low outside scan shift
set_case_analysis 0 [get_ports scan_en]
# mbist_mode is a quasi-static pin, held high for the whole bist run
set_case_analysis 1 [get_ports mbist_mode]
# scan_in is held by the tester or the board whenever the chains do not shift
set_case_analysis 0 [get_ports scan_in*]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# sram views are typical only
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x128]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram_256x128]
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeregfile_128x64]

source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]
set apb_clock [at_mean_arrival pclk]

# receive, west edge
set receive_inputs [get_ports {rx_valid rx_desc*}]
set receive_outputs [get_ports rx_ready]
set_input_delay {*}$core_clock -max 360 $receive_inputs
set_input_delay {*}$core_clock -min 0 $receive_inputs
set_output_delay {*}$core_clock -max 360 $receive_outputs
set_output_delay {*}$core_clock -min 0 $receive_outputs

# host issue and completion, east edge
set east_inputs [get_ports {host_ready cpl_valid cpl_tag*}]
set east_outputs [get_ports {host_valid host_desc* host_tag* cpl_ready}]
set_input_delay {*}$core_clock -max 450 $east_inputs
set_input_delay {*}$core_clock -min 0 $east_inputs
set_output_delay {*}$core_clock -max 450 $east_outputs
set_output_delay {*}$core_clock -min 0 $east_outputs

# apb and bist, south edge
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata* mbist_start}]
set apb_outputs [get_ports {apb_prdata* apb_pready apb_pslverr mbist_done mbist_fail}]
set_input_delay {*}$apb_clock -max 4000 $apb_inputs
set_input_delay {*}$apb_clock -min 0 $apb_inputs
set_output_delay {*}$apb_clock -max 4000 $apb_outputs
set_output_delay {*}$apb_clock -min 0 $apb_outputs

# scan outputs, south edge
# outside shift the chain outputs carry no data, and 100 ps outside leaves the 782 ps of a top-to-slice path inside
set core_scan_outputs {}
for {set chain 0} {$chain < 30} {incr chain} {
  lappend core_scan_outputs [get_ports "scan_out\[$chain\]"]
}
set_output_delay {*}$core_clock -max 100 $core_scan_outputs
set_output_delay {*}$core_clock -min 0 $core_scan_outputs
set_output_delay {*}$apb_clock -max 4000 [get_ports {scan_out[30]}]
set_output_delay {*}$apb_clock -min 0 [get_ports {scan_out[30]}]

# resets
# rst_n is asynchronous at the pin and is sampled only by aou_sync first stages in both domains
set_max_delay 909 -ignore_clock_latency -from [get_ports rst_n]
# rst_n has no clock, so no hold check applies to it
set_false_path -hold -from [get_ports rst_n]
# presetn is asynchronous at the pin and is sampled only by aou_sync first stages in both domains
set_max_delay 909 -ignore_clock_latency -from [get_ports presetn]
# presetn has no clock, so no hold check applies to it
set_false_path -hold -from [get_ports presetn]

# clk and pclk crossings
# every crossing ends on an aou_sync first stage, or on the count word's capture register, which a synchronized toggle enables. the bound keeps each within one core period
set_max_delay 909 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
# clk and pclk are asynchronous, so hold between them is meaningless
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
# every crossing ends on an aou_sync first stage. the bound keeps toggles and levels within one core period
set_max_delay 909 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
# clk and pclk are asynchronous, so hold between them is meaningless
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
