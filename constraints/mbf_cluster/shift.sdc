source /opt/signoff/sdc.tcl

# clocks
# The partitions' timing views clock their lane side from the LCLK pin. In shift the lane clock
# mux inside feeds that side from CORE_CLK, so the view is given the test clock on LCLKn as well.
create_clock -name TEST_CLK -period 40.0 [get_ports {CORE_CLK LCLK0 LCLK1 LCLK2 LCLK3}]
set_clock_uncertainty -setup 0.3 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -late 1.05 -net_delay

# shift mode: the lane clock muxes pass the test clock and the reset synchronizers are bypassed
set_case_analysis 1 [get_ports test_mode]
# shift mode: every register takes its scan input
set_case_analysis 1 [get_ports scan_en]

# boundary
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]
# the kit's bank views limit the read data pins to 6.4e-14 pF, a unit slip for 64 fF
set_max_capacitance 0.064 [get_pins u_pair_combiner.u_bank*.u_sram/A_DOUT*]

# every port at 30% of the test clock period
set test_clock [at_mean_arrival TEST_CLK]
set inputs [get_ports {lane* rst_* dl_* scan_in[*]}]
set_input_delay {*}$test_clock -max 12.0 $inputs
set_input_delay {*}$test_clock -min 1.0 $inputs
set_output_delay {*}$test_clock -max 12.0 [all_outputs]
set_output_delay {*}$test_clock -min 0.0 [all_outputs]
